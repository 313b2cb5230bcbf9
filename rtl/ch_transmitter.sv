module ch_transmitter
  import dsl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [7:0] command,
  input  logic [7:0] request0,
  input  logic [7:0] request1,
  output logic       done,
  output logic       enc_tx,
  output logic       enc_tx_en
);

  localparam int LAST_CHAR = MASTER_CHARS;

  logic                 active;
  logic [3:0]           sample;
  logic [3:0]           bit_count;
  logic [2:0]           slot;
  logic                 rd_positive;
  logic                 bit_end;
  logic                 char_end;
  logic                 load;
  logic                 shift_clk;
  logic                 sample_clk;
  logic                 frame_clk;
  logic                 begin_frame;
  logic [CHAR_BITS-1:0] shift;
  logic [CHAR_BITS-1:0] encoded;
  logic                 encoded_rd;
  logic [7:0]           character;
  logic [7:0]           crc_after_command;
  logic [7:0]           crc_after_request0;
  logic [7:0]           crc;

  // crc8 over cmd, preq0 and preq1
  ch_crc_byte #(
    .WIDTH(8),
    .POLY(CRC8_POLY)
  ) u_crc_command (
    .crc_in(CRC8_INIT),
    .data(command),
    .crc_out(crc_after_command)
  );

  ch_crc_byte #(
    .WIDTH(8),
    .POLY(CRC8_POLY)
  ) u_crc_request0 (
    .crc_in(crc_after_command),
    .data(request0),
    .crc_out(crc_after_request0)
  );

  ch_crc_byte #(
    .WIDTH(8),
    .POLY(CRC8_POLY)
  ) u_crc_request1 (
    .crc_in(crc_after_request0),
    .data(request1),
    .crc_out(crc)
  );

  // slot 0 is the leading idle bit, slots 1 to 5 the characters, slot 6 the trailing idle bit
  always_comb begin
    case (slot)
      3'd1: character = command;
      3'd2: character = request0;
      3'd3: character = request1;
      default: character = crc;
    endcase
  end

  ch_encoder u_encoder (
    .rd_positive(rd_positive),
    .data(character),
    .code(encoded),
    .rd_next(encoded_rd)
  );

  // done is high in the last cycle of enc_tx_en, so the receiver listens from the cycle after it falls
  assign done = enc_tx_en && !active;

  assign bit_end = active && sample == 4'(SAMPLES_PER_BIT - 1);
  assign char_end = bit_end && (slot == 3'd0 || slot == 3'(LAST_CHAR + 1) || bit_count == 4'(CHAR_BITS - 1));
  assign load = char_end && slot < 3'(LAST_CHAR);

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(bit_end),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  // the comma opens every frame at negative disparity, so it is a constant
  always_ff @(posedge shift_clk) begin
    if (!load) begin
      shift <= {shift[CHAR_BITS-2:0], 1'b1};
    end else if (slot == 3'd0) begin
      shift <= COMMA_NEGATIVE;
    end else begin
      shift <= encoded;
    end
  end

  assign begin_frame = start && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_tx <= 1'b1;
      enc_tx_en <= 1'b0;
    end else begin
      enc_tx_en <= active;
      enc_tx <= !active || slot == 3'd0 || slot == 3'(LAST_CHAR + 1) || shift[CHAR_BITS-1];
    end
  end

  // sample count
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(begin_frame || active),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (begin_frame) begin
      sample <= '0;
    end else begin
      sample <= sample + 4'd1;
    end
  end

  // bit, character and frame state
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(begin_frame || bit_end),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_count <= '0;
      slot <= '0;
      rd_positive <= 1'b0;
    end else if (begin_frame) begin
      active <= 1'b1;
      bit_count <= '0;
      slot <= '0;
      rd_positive <= 1'b0;
    end else begin
      bit_count <= char_end ? 4'd0 : bit_count + 4'd1;
      if (char_end) begin
        slot <= slot + 3'd1;
        if (slot == 3'(LAST_CHAR + 1)) begin
          active <= 1'b0;
        end
      end
      if (load) begin
        rd_positive <= slot == 3'd0 ? 1'b1 : encoded_rd;
      end
    end
  end

endmodule
