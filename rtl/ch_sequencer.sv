module ch_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        timer_mode,
  input  logic        timer_restart,
  input  logic [15:0] timer_period,
  input  logic [7:0]  command_setting,
  input  logic [15:0] request_setting,
  input  logic [23:0] tolerance_setting,
  input  logic [15:0] timeout_setting,
  input  logic        sync,
  input  logic [31:0] sync_time,
  input  logic        frame_end,
  output logic        frame_start,
  output logic        missed_trigger,
  output logic [7:0]  command,
  output logic [15:0] request,
  output logic [23:0] tolerance,
  output logic [15:0] timeout,
  output logic [31:0] time_stamp
);

  logic        busy;
  logic        trigger;
  logic        timer_fire;
  logic [15:0] countdown;
  logic        countdown_clk;

  // timer mode period
  assign timer_fire = enable && timer_mode && countdown == 16'd1;

  clock_gate u_countdown_gate (
    .clk(clk),
    .enable(timer_restart || (enable && timer_mode)),
    .test_enable(scan_en),
    .gated_clk(countdown_clk)
  );

  always_ff @(posedge countdown_clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
    end else if (timer_restart || timer_fire) begin
      countdown <= timer_period;
    end else if (enable && timer_mode && countdown != 16'd0) begin
      countdown <= countdown - 16'd1;
    end
  end

  // trigger and frame cycle
  assign trigger = enable && (timer_mode ? timer_fire : sync);
  assign frame_start = trigger && !busy;
  assign missed_trigger = trigger && busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (frame_start) begin
      busy <= 1'b1;
    end else if (frame_end) begin
      busy <= 1'b0;
    end
  end

  // settings written during a frame cycle wait for the next one
  ch_setting #(
    .WIDTH(96)
  ) u_frame_settings (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(frame_start),
    .d({command_setting, request_setting, tolerance_setting, timeout_setting, sync_time}),
    .q({command, request, tolerance, timeout, time_stamp})
  );

endmodule
