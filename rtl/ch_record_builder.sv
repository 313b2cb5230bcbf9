module ch_record_builder
  import dsl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     parse_done,
  input  logic                     parameter_valid,
  input  logic [7:0]               parameter_byte,
  input  logic                     record_ready,
  input  logic [15:0]              status,
  input  logic [POSITION_BITS-1:0] estimate,
  input  logic [POSITION_BITS-1:0] safe_position,
  input  logic [31:0]              time_stamp,
  input  logic                     room,
  output logic                     push,
  output logic [ENTRY_BITS-1:0]    entry,
  output logic                     record_taken,
  output logic                     record_dropped,
  output logic                     word_dropped,
  output logic [5:0]               ring_slot,
  output logic [7:0]               word_pointer
);

  logic        append;
  logic        word_ready;
  logic [1:0]  byte_count;
  logic [23:0] partial;
  logic        partial_clk;
  logic [31:0] word;
  logic        word_taken;
  logic        count_clk;

  // parameter bytes, first byte lowest
  assign append = parse_done && parameter_valid;
  assign word_ready = append && byte_count == 2'd3;
  assign word = {parameter_byte, partial};

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(append && !word_ready),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= {parameter_byte, partial[23:8]};
  end

  // queue entry, record or parameter word
  assign push = record_ready || word_ready;

  always_comb begin
    entry = '0;
    if (record_ready) begin
      entry[REC_EST_LSB +: POSITION_BITS] = estimate;
      entry[REC_SAFE_LSB +: POSITION_BITS] = safe_position;
      entry[REC_TIME_LSB +: 32] = time_stamp;
      entry[REC_STATUS_LSB +: 16] = status;
      entry[ENTRY_MASK_LSB +: 4] = 4'b1111;
      entry[ENTRY_INDEX_LSB +: 6] = ring_slot;
    end else begin
      entry[RECORD_BITS-1:0] = {4{word}};
      entry[ENTRY_MASK_LSB +: 4] = 4'(1 << word_pointer[1:0]);
      entry[ENTRY_INDEX_LSB +: 6] = word_pointer[7:2];
      entry[ENTRY_REGION] = 1'b1;
    end
  end

  assign record_taken = record_ready && room;
  assign record_dropped = record_ready && !room;
  assign word_taken = word_ready && room;
  assign word_dropped = word_ready && !room;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(append || record_taken),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      ring_slot <= '0;
      word_pointer <= '0;
    end else begin
      if (append) begin
        byte_count <= byte_count + 2'd1;
      end
      if (record_taken) begin
        ring_slot <= ring_slot + 6'd1;
      end
      if (word_taken) begin
        word_pointer <= word_pointer + 8'd1;
      end
    end
  end

endmodule
