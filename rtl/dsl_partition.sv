module dsl_partition
  import dsl_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic [CHANNELS-1:0]   enc_rx,
  output logic [CHANNELS-1:0]   enc_tx,
  output logic [CHANNELS-1:0]   enc_tx_en,

  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [7:0]            wr_addr,
  output logic [3:0]            wr_mask,
  output logic [127:0]          wr_data,

  input  logic                  tb_sync,
  input  logic [31:0]           tb_time,

  input  logic                  reg_sel,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  output logic [CHANNELS-1:0]   fault
);

endmodule
