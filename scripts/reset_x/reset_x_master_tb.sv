`timescale 1ns/1ps

module reset_x_master_tb;

  localparam real CORE_HALF_PERIOD = 3.333;
  localparam real FABRIC_HALF_PERIOD = 5.0;
  localparam int PHASE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_fabric_n = 1'bx;
  logic         cl_req_valid = 1'b0;
  logic [2:0]   cl_req_axis = '0;
  logic [5:0]   cl_req_age = '0;
  logic         sync_strobe = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [14:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          cl_req_ready;
  wire          cl_rsp_valid;
  wire [127:0]  cl_rsp_data;
  wire [7:0]    cl_fault;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [7:0]    enc_tx;
  wire [7:0]    enc_tx_en;
  wire [19:0]   scan_out;

`ifndef RESET_MODULE
`define RESET_MODULE dsl_master
`endif

  // the bridge is the only slave on its bus, so its own hreadyout is the bus's hready
  `RESET_MODULE dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .cl_req_valid(cl_req_valid),
    .cl_req_ready(cl_req_ready),
    .cl_req_axis(cl_req_axis),
    .cl_req_age(cl_req_age),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_data(cl_rsp_data),
    .cl_fault(cl_fault),
    .sync_strobe(sync_strobe),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .enc_rx(8'hff),
    .enc_tx(enc_tx),
    .enc_tx_en(enc_tx_en)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;

  `include "reset_x_judge.svh"

  // judging
  logic core_judged = 1'b0;
  logic fabric_judged = 1'b0;

  task automatic judge_core();
    judge("core outputs", {cl_req_ready, cl_rsp_valid, cl_fault, enc_tx, enc_tx_en},
          $sformatf("cl_req_ready %b cl_rsp_valid %b cl_fault %b enc_tx %b enc_tx_en %b",
                    cl_req_ready, cl_rsp_valid, cl_fault, enc_tx, enc_tx_en));
  endtask

  task automatic judge_fabric();
    judge("fabric outputs", {ahb_hreadyout, ahb_hresp},
          $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  endtask

  always @(negedge clk_core) if (core_judged) judge_core();
  always @(negedge clk_fabric) if (fabric_judged) judge_fabric();

  // traffic: control-loop reads, sync strobes and a loop of bridge accesses that enables every channel
  logic traffic = 1'b0;
  int unsigned core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    cl_req_valid <= traffic && $urandom_range(2) == 0;
    cl_req_axis <= $urandom;
    cl_req_age <= $urandom;
    sync_strobe <= traffic && core_cycle % 300 inside {[20:23]};
  end

  typedef struct packed {
    logic        write;
    logic [14:0] address;
    logic [31:0] data;
  } access_t;

  access_t accesses [$];
  access_t pending = '0;
  int next_access = 0;

  initial begin
    for (int axis = 0; axis < 8; axis++) begin
      accesses.push_back('{1'b1, 15'h6000 + 15'(axis * 'h100), 32'h1});
      if (axis % 4 == 3) accesses.push_back('{1'b0, 15'h4008, 32'h0});
    end
    accesses.push_back('{1'b1, 15'h0100, 32'h1234_5678});
    accesses.push_back('{1'b1, 15'h4008, 32'h3});
    accesses.push_back('{1'b0, 15'h4008, 32'h0});
    accesses.push_back('{1'b0, 15'h0100, 32'h0});
    accesses.push_back('{1'b0, 15'h4000, 32'h0});
    accesses.push_back('{1'b0, 15'h6000 + 15'(7 * 4), 32'h0});
  end

  always @(posedge clk_fabric) begin
    if (ahb_hreadyout === 1'b1) begin
      ahb_hwdata <= pending.data;
      if (traffic && $urandom_range(1)) begin
        pending <= accesses[next_access];
        next_access <= (next_access + 1) % accesses.size();
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= accesses[next_access].write;
        ahb_haddr <= accesses[next_access].address;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

  string traffic_phases [3] = '{"traffic", "core reset in traffic", "fabric reset in traffic"};

  // top register reads, judged in the cycle that ends their data phase. A core reset sets CONTROL and a
  // fabric reset alone keeps it, so its reads in each phase show its bits known after every reset.
  logic register_read = 1'b0;
  logic [14:0] register_address;

  function automatic string register_name(logic [14:0] address);
    case (address)
      15'h4000: return "ID";
      15'h4008: return "CONTROL";
      default: return $sformatf("top register %h", address);
    endcase
  endfunction

  always @(posedge clk_fabric) begin
    if (ahb_hreadyout === 1'b1) begin
      register_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[14:13] == 2'b10;
      register_address <= ahb_haddr;
    end
  end

  always @(negedge clk_fabric) begin
    if (register_read && ahb_hreadyout === 1'b1 && ahb_hresp !== 1'b1) begin
      judge({register_name(register_address), " reads"}, ahb_hrdata, $sformatf("ahb_hrdata %h", ahb_hrdata));
    end
  end

  // activity, so that a quiet run cannot pass for a busy one
  int unsigned accepted = 0;
  int unsigned responses = 0;
  int unsigned bridge_okay = 0;
  int unsigned bridge_error = 0;
  int unsigned transmitting = 0;
  logic data_phase = 1'b0;

  always @(posedge clk_core) begin
    accepted += cl_req_valid === 1'b1 && cl_req_ready === 1'b1;
    responses += cl_rsp_valid === 1'b1;
    transmitting += enc_tx_en !== '0;
  end

  always @(posedge clk_fabric) begin
    if (ahb_hreadyout === 1'b1) begin
      bridge_okay += data_phase && ahb_hresp === 1'b0;
      bridge_error += data_phase && ahb_hresp === 1'b1;
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    #1 core_judged = 1'b1;
    judge_core();
    repeat (cycles) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    rst_fabric_n = 1'b0;
    #1 fabric_judged = 1'b1;
    judge_fabric();
    repeat (cycles) @(posedge clk_fabric);
    #1 rst_fabric_n = 1'b1;
  endtask

  // registers and reset ports start unknown; both resets fall before the first clock edge, and each is
  // judged from the moment it falls
  initial begin
    #1 fork
      core_reset(30);
      fabric_reset(20);
    join
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "traffic";
    traffic = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "core reset in traffic";
    @(posedge clk_core) #1 core_reset(3);
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "fabric reset in traffic";
    @(posedge clk_fabric) #1 fabric_reset(3);
    repeat (PHASE_CYCLES) @(posedge clk_core);

    foreach (traffic_phases[i]) begin
      automatic string key = {traffic_phases[i], ", CONTROL reads"};
      judge_activity($sformatf("%0d CONTROL reads during %s", samples.exists(key) ? samples[key] : 0, traffic_phases[i]),
                     samples.exists(key));
    end
    judge_activity($sformatf("%0d requests accepted, %0d responses, %0d bridge transfers with OKAY and %0d with ERROR, %0d cycles transmitting",
                             accepted, responses, bridge_okay, bridge_error, transmitting),
                   accepted > 0 && responses > 0 && bridge_okay > 0 && bridge_error > 0 && transmitting > 0);
    finish();
  end

endmodule
