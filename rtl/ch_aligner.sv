module ch_aligner
  import dsl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 bit_valid,
  input  logic                 bit_value,
  output logic                 comma_found,
  output logic                 comma_positive,
  output logic                 code_valid,
  output logic [CHAR_BITS-1:0] code
);

  logic                 shift_clk;
  logic                 search_clk;
  logic                 aligned;
  logic                 filled;
  logic [3:0]           bit_count;
  logic [CHAR_BITS-1:0] code_next;

  assign code_next = {code[CHAR_BITS-2:0], bit_value};

  // bits left from the last frame must not complete a comma
  assign filled = bit_count == 4'(CHAR_BITS - 1);

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(bit_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    code <= code_next;
  end

  // comma search, then one code every ten bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_found <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      comma_found <= enable && bit_valid && !aligned && filled && (code_next == COMMA_NEGATIVE || code_next == COMMA_POSITIVE);
      code_valid <= enable && bit_valid && aligned && bit_count == 4'(CHAR_BITS - 1);
    end
  end

  clock_gate u_search_gate (
    .clk(clk),
    .enable(bit_valid || !enable),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      bit_count <= '0;
      comma_positive <= 1'b0;
    end else if (!enable) begin
      aligned <= 1'b0;
      bit_count <= '0;
    end else if (!aligned) begin
      if (!filled) begin
        bit_count <= bit_count + 4'd1;
      end else if (code_next == COMMA_NEGATIVE || code_next == COMMA_POSITIVE) begin
        aligned <= 1'b1;
        bit_count <= '0;
        comma_positive <= code_next == COMMA_NEGATIVE;
      end
    end else if (bit_count == 4'(CHAR_BITS - 1)) begin
      bit_count <= '0;
    end else begin
      bit_count <= bit_count + 4'd1;
    end
  end

endmodule
