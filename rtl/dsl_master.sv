module dsl_master
  import dsl_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          rst_fabric_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  input  logic          cl_req_valid,
  output logic          cl_req_ready,
  input  logic [2:0]    cl_req_axis,
  input  logic [5:0]    cl_req_age,
  output logic          cl_rsp_valid,
  output logic [127:0]  cl_rsp_data,
  output logic [7:0]    cl_fault,

  input  logic          sync_strobe,

  input  logic          ahb_hsel,
  input  logic [14:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic [7:0]    enc_rx,
  output logic [7:0]    enc_tx,
  output logic [7:0]    enc_tx_en
);

endmodule
