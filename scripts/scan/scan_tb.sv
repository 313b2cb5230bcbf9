`timescale 1ns/1ps

module scan_tb;

  `include "scan_level.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int FLUSH = LONGEST + 128;

  logic                     clock = 1'b0;
  logic                     scan_en = 1'b1;
  logic [CHAINS-1:0]        scan_in = '0;
  wire  [CHAINS-1:0]        scan_out;
  logic [STIMULUS_BITS-1:0] stimulus = '0;

  logic [CHAINS-1:0] shifted_in [FLUSH];
  logic [CHAINS-1:0] shifted_out [FLUSH];
  logic [LONGEST:1]  loaded [CHAINS];
  logic [LONGEST:1]  unloaded [CHAINS];
  logic [LONGEST:1]  state [CHAINS];
  logic [STIMULUS_BITS-1:0] applied [1];
  string state_file;
  int failures = 0;

  `include "scan_netlist.svh"

  // scan_out is sampled just before the rising edge, and scan_in changes after the falling one
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(HALF_PERIOD) seen = scan_out;
    clock = 1'b1;
    #(HALF_PERIOD) clock = 1'b0;
  endtask

  function automatic logic [STIMULUS_BITS-1:0] random_stimulus();
    logic [STIMULUS_BITS-1:0] bits;
    for (int i = 0; i < STIMULUS_BITS; i += 32) begin
      bits = {bits, $urandom};
    end
    return bits;
  endfunction

  function automatic int first_delay(int chain);
    for (int delay = 1; delay < FLUSH - 64; delay++) begin
      automatic bit same = 1'b1;
      for (int t = FLUSH - 64; t < FLUSH && same; t++) begin
        same = shifted_out[t][chain] === shifted_in[t - delay][chain];
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [CHAINS-1:0] seen;
    int mismatches;
    int first;

    // flush
    for (int t = 0; t < FLUSH; t++) begin
      shifted_in[t] = CHAINS'({$urandom, $urandom});
      shift(shifted_in[t], shifted_out[t]);
    end
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      first = -1;
      for (int t = LENGTH[c]; t < FLUSH; t++) begin
        if (shifted_out[t][c] !== shifted_in[t - LENGTH[c]][c]) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      if (mismatches == 0) begin
        $display("PASS  shift chain %0d: %0d flops, %0d bits returned after %0d cycles",
                 c, LENGTH[c], FLUSH - LENGTH[c], LENGTH[c]);
      end else begin
        $display("FAIL  shift chain %0d: %0d of %0d bits wrong from cycle %0d (seen %b); expected after %0d cycles, found %0d",
                 c, mismatches, FLUSH - LENGTH[c], first, shifted_out[first][c], LENGTH[c], first_delay(c));
        failures++;
      end
    end

    // the chains now hold the last bits shifted in, the newest at position 1
    for (int c = 0; c < CHAINS; c++) begin
      loaded[c] = 'x;
      for (int p = 1; p <= LENGTH[c]; p++) begin
        loaded[c][p] = shifted_in[FLUSH - p][c];
      end
    end
    read_state(state);
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      first = 0;
      for (int p = 1; p <= LENGTH[c]; p++) begin
        if (state[c][p] !== loaded[c][p]) begin
          mismatches++;
          if (first == 0) first = p;
        end
      end
      if (mismatches != 0) begin
        $display("FAIL  load chain %0d: %0d registers differ from the chain report, first at position %0d",
                 c, mismatches, first);
        failures++;
      end
    end

    // capture and unload, position LENGTH first
    stimulus = random_stimulus();
    scan_en = 1'b0;
    shift('0, seen);
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      unloaded[c] = 'x;
    end
    for (int k = 0; k < LONGEST; k++) begin
      shift(CHAINS'({$urandom, $urandom}), seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (k < LENGTH[c]) unloaded[c][LENGTH[c] - k] = seen[c];
      end
    end

    // state for the RTL
    if (!$value$plusargs("state=%s", state_file)) begin
      $display("FAIL  no +state= file for the capture");
      failures++;
    end else begin
      applied[0] = stimulus;
      $writememb({state_file, ".loaded"}, loaded);
      $writememb({state_file, ".unloaded"}, unloaded);
      $writememb({state_file, ".stimulus"}, applied);
    end

    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d", failures);
      $error("scan check failed");
    end
    $finish;
  end

endmodule
