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

  logic                  tb_sync_pin;
  logic [31:0]           tb_time_pin;
  logic                  time_clk;
  logic [CHANNELS-1:0]   channel_write;
  logic [5:0]            address;
  logic [23:0]           write_data;
  logic [31:0]           read_data [CHANNELS];
  logic [CHANNELS-1:0]   head_valid;
  logic [ENTRY_BITS-1:0] head [CHANNELS];
  logic [CHANNELS-1:0]   pop;
  logic [CHANNELS-1:0]   channel_fault;

  // chains are stitched in the layout, and no channel register holds bits above 23
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, reg_wdata[31:24]};
  assign scan_out = '0;

  // time base pins, keeping the time of the latest sync for timer mode
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tb_sync_pin <= 1'b0;
      fault <= '0;
    end else begin
      tb_sync_pin <= tb_sync;
      fault <= channel_fault;
    end
  end

  clock_gate u_time_gate (
    .clk(clk_core),
    .enable(tb_sync),
    .test_enable(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tb_time_pin <= '0;
    end else begin
      tb_time_pin <= tb_time;
    end
  end

  part_register_bus u_register_bus (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .reg_sel(reg_sel),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[23:0]),
    .reg_rdata(reg_rdata),
    .channel_write(channel_write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    ch_channel u_channel (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .enc_rx(enc_rx[c]),
      .enc_tx(enc_tx[c]),
      .enc_tx_en(enc_tx_en[c]),
      .sync(tb_sync_pin),
      .sync_time(tb_time_pin),
      .reg_write(channel_write[c]),
      .reg_address(address),
      .reg_write_data(write_data),
      .reg_read_data(read_data[c]),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .head(head[c]),
      .fault(channel_fault[c])
    );
  end

  part_write_port u_write_port (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data)
  );

endmodule
