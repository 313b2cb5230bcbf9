`timescale 1ns/1ps

module reset_x_partition_tb;

  localparam real HALF_PERIOD = 3.333;
  localparam int PHASE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         wr_ready = 1'b0;
  logic         tb_sync = 1'b0;
  logic [31:0]  tb_time = '0;
  logic         reg_sel = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [1:0]   enc_tx;
  wire  [1:0]   enc_tx_en;
  wire          wr_valid;
  wire  [7:0]   wr_addr;
  wire  [3:0]   wr_mask;
  wire  [127:0] wr_data;
  wire  [31:0]  reg_rdata;
  wire  [1:0]   fault;
  wire  [3:0]   scan_out;

  dsl_partition dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .enc_rx(2'b11),
    .enc_tx(enc_tx),
    .enc_tx_en(enc_tx_en),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .reg_sel(reg_sel),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .fault(fault)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;

  `include "reset_x_judge.svh"

  // judging
  logic judged = 1'b0;

  task automatic judge_outputs();
    judge("partition outputs", {wr_valid, fault, enc_tx, enc_tx_en},
          $sformatf("wr_valid %b fault %b enc_tx %b enc_tx_en %b", wr_valid, fault, enc_tx, enc_tx_en));
  endtask

  always @(negedge clk_core) if (judged) judge_outputs();

  // traffic: register writes every fourth cycle that enable both channels with a short response window,
  // syncs, and a write port that is mostly ready
  logic traffic = 1'b0;
  int unsigned cycle = 0;
  logic [7:0] setting_address [4] = '{8'h00, 8'h40, 8'h04, 8'h44};
  logic [31:0] setting_value [4] = '{32'h1, 32'h1, 32'd100, 32'd100};

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    tb_time <= cycle;
    tb_sync <= traffic && cycle % 1000 == 500;
    wr_ready <= traffic && $urandom_range(3) != 0;
    reg_sel <= traffic && cycle % 4 == 0;
    reg_write <= 1'b1;
    reg_addr <= setting_address[cycle / 4 % 4];
    reg_wdata <= setting_value[cycle / 4 % 4];
  end

  // activity, so that a quiet run cannot pass for a busy one
  int unsigned writes = 0;
  int unsigned transmitting = 0;

  always @(posedge clk_core) begin
    writes += wr_valid === 1'b1 && wr_ready === 1'b1;
    transmitting += enc_tx_en !== '0;
  end

  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    #1 judged = 1'b1;
    judge_outputs();
    repeat (cycles) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  endtask

  // registers and the reset port start unknown; the reset falls before the first clock edge
  initial begin
    #1 core_reset(20);
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "traffic";
    traffic = 1'b1;
    repeat (4 * PHASE_CYCLES) @(posedge clk_core);

    phase = "reset in traffic";
    @(posedge clk_core) #1 core_reset(3);
    repeat (4 * PHASE_CYCLES) @(posedge clk_core);

    judge_activity($sformatf("%0d writes transferred, %0d cycles transmitting", writes, transmitting),
                   writes > 0 && transmitting > 0);
    finish();
  end

endmodule
