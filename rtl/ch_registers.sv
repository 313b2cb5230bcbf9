module ch_registers
  import dsl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic [5:0]               address,
  input  logic [23:0]              write_data,
  input  logic [7:0]               status_set,
  input  logic                     fault_set,
  input  logic                     frame_built,
  input  logic                     record_taken,
  input  logic                     record_dropped,
  input  logic                     word_dropped,
  input  logic [POSITION_BITS-1:0] estimate,
  input  logic [POSITION_BITS-1:0] safe_position,
  input  logic [5:0]               ring_slot,
  input  logic [7:0]               word_pointer,
  output logic                     enable,
  output logic                     timer_mode,
  output logic                     timer_restart,
  output logic [7:0]               command,
  output logic [15:0]              timer_period,
  output logic [15:0]              request,
  output logic [23:0]              tolerance,
  output logic [15:0]              timeout,
  output logic                     fault,
  output logic [3:0]               frame_sequence,
  output logic [31:0]              read_data
);

  logic [7:0]  status;
  logic [31:0] frames;
  logic [31:0] records;
  logic [15:0] dropped_records;
  logic [15:0] dropped_words;
  logic        control_write;
  logic        timer_write;
  logic        request_write;
  logic        tolerance_write;
  logic        timeout_write;
  logic        clear_status;
  logic        clear_fault;
  logic        status_clk;

  assign control_write = write && address == CREG_CONTROL;
  assign timer_write = write && address == CREG_TIMER;
  assign request_write = write && address == CREG_PARAM_REQUEST;
  assign tolerance_write = write && address == CREG_TOLERANCE;
  assign timeout_write = write && address == CREG_TIMEOUT;
  assign clear_status = write && address == CREG_STATUS;
  assign clear_fault = write && address == CREG_FAULT;

  // the timer restarts when a write turns timer mode on
  assign timer_restart = control_write && write_data[0] && write_data[1] && !(enable && timer_mode);

  // settings
  ch_setting #(
    .WIDTH(10)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(control_write),
    .d({write_data[15:8], write_data[1:0]}),
    .q({command, timer_mode, enable})
  );

  ch_setting #(
    .WIDTH(16),
    .RESET_VALUE(TIMER_RESET[15:0])
  ) u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(timer_write),
    .d(write_data[15:0]),
    .q(timer_period)
  );

  ch_setting #(
    .WIDTH(16)
  ) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(request_write),
    .d(write_data[15:0]),
    .q(request)
  );

  ch_setting #(
    .WIDTH(24),
    .RESET_VALUE(TOLERANCE_RESET[23:0])
  ) u_tolerance (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(tolerance_write),
    .d(write_data[23:0]),
    .q(tolerance)
  );

  ch_setting #(
    .WIDTH(16),
    .RESET_VALUE(TIMEOUT_RESET[15:0])
  ) u_timeout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(timeout_write),
    .d(write_data[15:0]),
    .q(timeout)
  );

  // a new event wins over a clear in the same cycle
  clock_gate u_status_gate (
    .clk(clk),
    .enable(clear_status || status_set != '0),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~(clear_status ? write_data[7:0] : 8'd0)) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= (fault && !(clear_fault && write_data[0])) || fault_set;
    end
  end

  // counters
  ch_counter #(
    .WIDTH(32)
  ) u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count(frame_built),
    .value(frames)
  );

  ch_counter #(
    .WIDTH(32)
  ) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count(record_taken),
    .value(records)
  );

  ch_counter #(
    .WIDTH(16)
  ) u_dropped_records (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count(record_dropped),
    .value(dropped_records)
  );

  ch_counter #(
    .WIDTH(16)
  ) u_dropped_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count(word_dropped),
    .value(dropped_words)
  );

  assign frame_sequence = frames[3:0];

  // read-back
  always_comb begin
    case (address)
      CREG_CONTROL: read_data = {16'd0, command, 6'd0, timer_mode, enable};
      CREG_TIMER: read_data = {16'd0, timer_period};
      CREG_PARAM_REQUEST: read_data = {16'd0, request};
      CREG_TOLERANCE: read_data = {8'd0, tolerance};
      CREG_TIMEOUT: read_data = {16'd0, timeout};
      CREG_STATUS: read_data = {24'd0, status};
      CREG_FAULT: read_data = {31'd0, fault};
      CREG_FRAMES: read_data = frames;
      CREG_RECORDS: read_data = records;
      CREG_OVERRUNS: read_data = {dropped_words, dropped_records};
      CREG_POS_LO: read_data = estimate[31:0];
      CREG_POS_HI: read_data = {24'd0, estimate[39:32]};
      CREG_SAFE_LO: read_data = safe_position[31:0];
      CREG_SAFE_HI: read_data = {24'd0, safe_position[39:32]};
      CREG_POINTERS: read_data = {16'd0, word_pointer, 2'd0, ring_slot};
      default: read_data = '0;
    endcase
  end

endmodule
