`timescale 1ns/1ps
module latency_tb;

  dsl_master_tb bench ();

  real core_arrival_ns;
  real fabric_arrival_ns;
  logic core_clock = 1'b0;
  logic fabric_clock = 1'b0;

  // clocks
  // The bench drives and samples every port half a period after its own clock edges, and the port
  // budgets count from the clock's mean arrival at the registers. The design's clock ports therefore
  // lag the bench's clocks by one period less that arrival, so that its registers switch on the
  // bench's edges.
  initial begin
    if (!$value$plusargs("clk_core_arrival_ns=%f", core_arrival_ns)
        || !$value$plusargs("clk_fabric_arrival_ns=%f", fabric_arrival_ns))
      $fatal(1, "no clock arrival given");
    force bench.dut.clk_core = core_clock;
    force bench.dut.clk_fabric = fabric_clock;
  end

  always @(bench.clk_core) core_clock <= #(bench.period_ns - core_arrival_ns) bench.clk_core;
  always @(bench.clk_fabric) fabric_clock <= #(bench.FABRIC_PERIOD - fabric_arrival_ns) bench.clk_fabric;

  // resets
  // The bench runs the design from X for 700 ns and then expects idle outputs half a period after it
  // asserts the resets, which the reset trees take longer than. Both resets are held from the start
  // until the bench asserts them itself. Timing checks before the bench releases them see registers
  // that are held or still unknown, and are not judged.
  initial begin
    force bench.dut.rst_core_n = 1'b0;
    force bench.dut.rst_fabric_n = 1'b0;
    wait (bench.rst_core_n === 1'b0 && bench.rst_fabric_n === 1'b0);
    release bench.dut.rst_core_n;
    release bench.dut.rst_fabric_n;
    wait (bench.rst_core_n === 1'b1 && bench.rst_fabric_n === 1'b1);
    $display("RESETS released %0.3f ns", $realtime);
  end

endmodule

// the routed top may carry another module name than the bench instantiates
config latency_config;
  design work.latency_tb;
  instance latency_tb.bench.dut use work.`LATENCY_MODULE;
endconfig
