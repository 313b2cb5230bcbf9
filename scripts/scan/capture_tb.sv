`timescale 1ns/1ps

module capture_tb;

  `include "scan_level.svh"

  localparam int WIDEST = 4096;

  logic                     clock = 1'b0;
  logic [STIMULUS_BITS-1:0] stimulus;
  logic [STIMULUS_BITS-1:0] applied [1];
  logic [LONGEST:1]         loaded [CHAINS];
  logic [LONGEST:1]         unloaded [CHAINS];
  logic [LONGEST:1]         predicted [CHAINS];
  logic [LONGEST:1]         unpredictable [CHAINS];
  string state_file;
  int failures = 0;

  function automatic logic [WIDEST-1:0] with_bit(logic [WIDEST-1:0] value, int index, logic bit_value);
    value[index] = bit_value;
    return value;
  endfunction

  function automatic logic bit_of(logic [WIDEST-1:0] value, int index);
    return value[index];
  endfunction

  `include "scan_rtl.svh"

  // the loaded state is random and may be one that no input sequence reaches, so the RTL's assertions
  // are off
  initial $assertoff(0, reference);

  initial begin
    int mismatches;
    int first;
    int unknown;
    int skipped;
    int changed;

    if (!$value$plusargs("state=%s", state_file)) begin
      $fatal(1, "no +state= file from the scan run");
    end
    $readmemb({state_file, ".loaded"}, loaded);
    $readmemb({state_file, ".unloaded"}, unloaded);
    $readmemb({state_file, ".stimulus"}, applied);
    stimulus = applied[0];
    mark_unpredictable(unpredictable);

    // the RTL takes the loaded state and steps once, as the netlist did with scan_en low
    #1 deposit(loaded);
    #9 clock = 1'b1;
    #1 read_rtl(predicted);
    clock = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      first = 0;
      unknown = 0;
      skipped = 0;
      changed = 0;
      for (int p = 1; p <= LENGTH[c]; p++) begin
        if (unpredictable[c][p]) begin
          skipped++;
        end else if ($isunknown(predicted[c][p])) begin
          unknown++;
          if (unknown <= 5) begin
            $display("      chain %0d position %0d (%s): unknown in the RTL", c, p, register_name(c, p));
          end
        end else if (unloaded[c][p] !== predicted[c][p]) begin
          mismatches++;
          if (first == 0) first = p;
          if (mismatches <= 5) begin
            $display("      chain %0d position %0d (%s): loaded %b, captured %b, the RTL gives %b", c, p,
                     register_name(c, p), loaded[c][p], unloaded[c][p], predicted[c][p]);
          end
        end
        changed += !unpredictable[c][p] && predicted[c][p] !== loaded[c][p];
      end
      if (mismatches == 0 && unknown == 0 && changed > 0) begin
        $display("PASS  capture chain %0d: %0d registers as the RTL gives, %0d changed by the capture, %0d loading memory outputs not judged",
                 c, LENGTH[c] - skipped, changed, skipped);
      end else begin
        $display("FAIL  capture chain %0d: %0d registers differ from the RTL (first at position %0d), %0d unknown in the RTL, %0d changed",
                 c, mismatches, first, unknown, changed);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL %0d", failures);
      $error("capture differs from the RTL");
    end
    $finish;
  end

endmodule
