module ch_channel
  import dsl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enc_rx,
  output logic                  enc_tx,
  output logic                  enc_tx_en,
  input  logic                  sync,
  input  logic [31:0]           sync_time,
  input  logic                  reg_write,
  input  logic [5:0]            reg_address,
  input  logic [23:0]           reg_write_data,
  output logic [31:0]           reg_read_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head,
  output logic                  fault
);

  logic                     enable;
  logic                     timer_mode;
  logic                     timer_restart;
  logic [7:0]               command_setting;
  logic [15:0]              timer_period;
  logic [15:0]              request_setting;
  logic [23:0]              tolerance_setting;
  logic [15:0]              timeout_setting;
  logic [7:0]               command;
  logic [15:0]              request;
  logic [23:0]              tolerance;
  logic [15:0]              timeout;
  logic [31:0]              time_stamp;
  logic [3:0]               frame_sequence;
  logic                     frame_start;
  logic                     missed_trigger;
  logic                     tx_done;
  logic                     listening;
  logic                     char_valid;
  logic [7:0]               char_data;
  logic                     char_error;
  logic                     parse_done;
  logic                     complete;
  logic                     timed_out;
  logic                     code_error;
  logic                     crc8_good;
  logic                     crc16_good;
  logic [2:0]               response_status;
  logic [POSITION_BITS-1:0] fast_position;
  logic [7:0]               parameter_byte;
  logic [POSITION_BITS-1:0] safe1;
  logic [POSITION_BITS-1:0] safe2;
  logic                     fast_ok;
  logic                     safe_fresh;
  logic                     crc8_error;
  logic                     crc16_error;
  logic                     estimate_done;
  logic                     extrapolated;
  logic                     mismatch;
  logic                     deviation;
  logic [POSITION_BITS-1:0] estimate;
  logic [POSITION_BITS-1:0] safe_position;
  logic                     fault_set;
  logic [15:0]              record_status;
  logic                     room;
  logic                     push;
  logic [ENTRY_BITS-1:0]    entry;
  logic                     record_taken;
  logic                     record_dropped;
  logic                     word_dropped;
  logic [5:0]               ring_slot;
  logic [7:0]               word_pointer;
  logic [7:0]               status_set;

  ch_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .timer_mode(timer_mode),
    .timer_restart(timer_restart),
    .timer_period(timer_period),
    .command_setting(command_setting),
    .request_setting(request_setting),
    .tolerance_setting(tolerance_setting),
    .timeout_setting(timeout_setting),
    .sync(sync),
    .sync_time(sync_time),
    .frame_end(estimate_done),
    .frame_start(frame_start),
    .missed_trigger(missed_trigger),
    .command(command),
    .request(request),
    .tolerance(tolerance),
    .timeout(timeout),
    .time_stamp(time_stamp)
  );

  ch_transmitter u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(frame_start),
    .command(command),
    .request0(request[7:0]),
    .request1(request[15:8]),
    .done(tx_done),
    .enc_tx(enc_tx),
    .enc_tx_en(enc_tx_en)
  );

  ch_receiver u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(listening),
    .enc_rx(enc_rx),
    .char_valid(char_valid),
    .char_data(char_data),
    .char_error(char_error)
  );

  ch_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(tx_done),
    .timeout_cycles(timeout),
    .char_valid(char_valid),
    .char_data(char_data),
    .char_error(char_error),
    .listening(listening),
    .done(parse_done),
    .complete(complete),
    .timed_out(timed_out),
    .code_error(code_error),
    .crc8_good(crc8_good),
    .crc16_good(crc16_good),
    .status(response_status),
    .fast_position(fast_position),
    .parameter_byte(parameter_byte),
    .safe1(safe1),
    .safe2(safe2)
  );

  // frame verdict, held until the next response starts
  assign fast_ok = complete && !code_error && crc8_good;
  assign safe_fresh = fast_ok && response_status[0] && crc16_good;
  assign crc8_error = complete && !crc8_good;
  assign crc16_error = complete && !crc16_good;

  ch_estimator u_estimator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(parse_done),
    .fast_ok(fast_ok),
    .safe_fresh(safe_fresh),
    .fast_position(fast_position),
    .safe1(safe1),
    .safe2(safe2),
    .tolerance(tolerance),
    .done(estimate_done),
    .extrapolated(extrapolated),
    .mismatch(mismatch),
    .deviation(deviation),
    .estimate(estimate),
    .safe_position(safe_position)
  );

  // record status
  assign fault_set = estimate_done && (mismatch || deviation);

  always_comb begin
    record_status = '0;
    record_status[ST_VALID] = 1'b1;
    record_status[ST_FAST_OK] = fast_ok;
    record_status[ST_SAFE_FRESH] = safe_fresh;
    record_status[ST_CRC8_ERROR] = crc8_error;
    record_status[ST_CRC16_ERROR] = crc16_error;
    record_status[ST_CODE_ERROR] = code_error;
    record_status[ST_TIMEOUT] = timed_out;
    record_status[ST_MISMATCH] = mismatch;
    record_status[ST_DEVIATION] = deviation;
    record_status[ST_FAULT] = fault || mismatch || deviation;
    record_status[ST_EXTRAPOLATED] = extrapolated;
    record_status[ST_WARNING] = fast_ok && response_status[2];
    record_status[ST_SEQUENCE_LSB +: 4] = frame_sequence;
  end

  ch_record_builder u_record (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .parse_done(parse_done),
    .parameter_valid(fast_ok && response_status[1]),
    .parameter_byte(parameter_byte),
    .record_ready(estimate_done),
    .status(record_status),
    .estimate(estimate),
    .safe_position(safe_position),
    .time_stamp(time_stamp),
    .room(room),
    .push(push),
    .entry(entry),
    .record_taken(record_taken),
    .record_dropped(record_dropped),
    .word_dropped(word_dropped),
    .ring_slot(ring_slot),
    .word_pointer(word_pointer)
  );

  ch_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .entry(entry),
    .pop(pop),
    .room(room),
    .head_valid(head_valid),
    .head(head)
  );

  // sticky status events
  always_comb begin
    status_set = '0;
    status_set[0] = estimate_done && crc8_error;
    status_set[1] = estimate_done && crc16_error;
    status_set[2] = estimate_done && code_error;
    status_set[3] = estimate_done && timed_out;
    status_set[4] = estimate_done && mismatch;
    status_set[5] = estimate_done && deviation;
    status_set[6] = missed_trigger;
    status_set[7] = record_dropped || word_dropped;
  end

  ch_registers u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(reg_write),
    .address(reg_address),
    .write_data(reg_write_data),
    .status_set(status_set),
    .fault_set(fault_set),
    .frame_built(estimate_done),
    .record_taken(record_taken),
    .record_dropped(record_dropped),
    .word_dropped(word_dropped),
    .estimate(estimate),
    .safe_position(safe_position),
    .ring_slot(ring_slot),
    .word_pointer(word_pointer),
    .enable(enable),
    .timer_mode(timer_mode),
    .timer_restart(timer_restart),
    .command(command_setting),
    .timer_period(timer_period),
    .request(request_setting),
    .tolerance(tolerance_setting),
    .timeout(timeout_setting),
    .fault(fault),
    .frame_sequence(frame_sequence),
    .read_data(reg_read_data)
  );

endmodule
