module ch_dpll
  import dsl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic line,
  output logic bit_valid,
  output logic bit_value
);

  localparam logic [PHASE_BITS-1:0] NOMINAL_STEP = PHASE_BITS'((1 << PHASE_BITS) / SAMPLES_PER_BIT);

  logic                  loop_clk;
  logic                  step_clk;
  logic                  previous;
  logic                  locked;
  logic                  second_half;
  logic                  transition;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] step;
  logic [PHASE_BITS-1:0] phase_advanced;
  logic [PHASE_BITS-1:0] phase_corrected;
  logic [PHASE_BITS-1:0] phase_next;
  logic [PHASE_BITS-1:0] step_next;
  logic [PHASE_BITS-1:0] phase_correction;
  logic [PHASE_BITS-1:0] step_correction;

  assign transition = line != previous;
  assign bit_value = previous;

  // a transition belongs at phase 0, so the phase read as signed is the error
  assign phase_correction = PHASE_BITS'(signed'(phase) >>> PHASE_GAIN_SHIFT);
  assign step_correction = PHASE_BITS'(signed'(phase) >>> FREQUENCY_GAIN_SHIFT);

  // phase and frequency update, closed in one cycle
  // both sums are formed from registers alone, and the line only selects between them
  assign phase_advanced = phase + step;
  assign phase_corrected = phase + step - phase_correction;
  assign phase_next = transition ? phase_corrected : phase_advanced;
  assign step_next = transition ? step - step_correction : step;

  clock_gate u_loop_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  // the step moves only at a transition
  clock_gate u_step_gate (
    .clk(clk),
    .enable(enable && (transition || !locked)),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // the loop restarts from nominal and takes its phase from the first transition
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (!locked) begin
      phase <= NOMINAL_STEP;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= NOMINAL_STEP;
    end else if (!locked) begin
      step <= NOMINAL_STEP;
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 1'b1;
      locked <= 1'b0;
      second_half <= 1'b0;
      bit_valid <= 1'b0;
    end else begin
      previous <= line;
      locked <= enable && (locked || transition);
      second_half <= phase[PHASE_BITS-1];
      bit_valid <= enable && locked && phase[PHASE_BITS-1] && !second_half;
    end
  end

endmodule
