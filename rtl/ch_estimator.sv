module ch_estimator
  import dsl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     fast_ok,
  input  logic                     safe_fresh,
  input  logic [POSITION_BITS-1:0] fast_position,
  input  logic [POSITION_BITS-1:0] safe1,
  input  logic [POSITION_BITS-1:0] safe2,
  input  logic [23:0]              tolerance,
  output logic                     done,
  output logic                     extrapolated,
  output logic                     mismatch,
  output logic                     deviation,
  output logic [POSITION_BITS-1:0] estimate,
  output logic [POSITION_BITS-1:0] safe_position
);

  logic                     have_position;
  logic [POSITION_BITS-1:0] velocity;
  logic [POSITION_BITS-1:0] difference;
  logic [POSITION_BITS-1:0] magnitude;
  logic [2:0]               stage;
  logic                     estimate_clk;
  logic                     velocity_clk;
  logic                     difference_clk;
  logic                     magnitude_clk;
  logic                     estimate_load;
  logic                     velocity_load;
  logic                     safe_load;

  // estimate and velocity
  assign estimate_load = start && (fast_ok || have_position);
  assign velocity_load = start && fast_ok;

  clock_gate u_estimate_gate (
    .clk(clk),
    .enable(estimate_load),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  clock_gate u_velocity_gate (
    .clk(clk),
    .enable(velocity_load),
    .test_enable(scan_en),
    .gated_clk(velocity_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (fast_ok) begin
      estimate <= fast_position;
    end else begin
      estimate <= estimate + velocity;
    end
  end

  always_ff @(posedge velocity_clk or negedge rst_n) begin
    if (!rst_n) begin
      velocity <= '0;
    end else if (have_position) begin
      velocity <= fast_position - estimate;
    end else begin
      velocity <= '0;
    end
  end

  // safe channel 1 against the new estimate
  clock_gate u_difference_gate (
    .clk(clk),
    .enable(stage[0]),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= safe1 - estimate;
  end

  // magnitude of the signed difference
  clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(stage[1]),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= difference[POSITION_BITS-1] ? -difference : difference;
  end

  // tolerance compare and safe sample
  assign safe_load = stage[2] && safe_fresh;

  ch_setting #(
    .WIDTH(POSITION_BITS)
  ) u_safe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(safe_load),
    .d(safe1),
    .q(safe_position)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_position <= 1'b0;
      stage <= '0;
      done <= 1'b0;
      extrapolated <= 1'b0;
      mismatch <= 1'b0;
      deviation <= 1'b0;
    end else begin
      stage <= {stage[1:0], start};
      done <= stage[2];
      if (start) begin
        have_position <= have_position || fast_ok;
        extrapolated <= !fast_ok && have_position;
        mismatch <= safe_fresh && safe2 != ~safe1;
      end
      if (stage[2]) begin
        deviation <= safe_fresh && magnitude > POSITION_BITS'(tolerance);
      end
    end
  end

endmodule
