module ch_receiver
  import dsl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       enc_rx,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_error
);

  logic                 line;
  logic                 bit_valid;
  logic                 bit_value;
  logic                 comma_found;
  logic                 comma_positive;
  logic [CHAR_BITS-1:0] code;

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(enc_rx),
    .q(line)
  );

  ch_dpll u_dpll (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .line(line),
    .bit_valid(bit_valid),
    .bit_value(bit_value)
  );

  ch_aligner u_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .comma_found(comma_found),
    .comma_positive(comma_positive),
    .code_valid(char_valid),
    .code(code)
  );

  ch_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .comma_found(comma_found),
    .comma_positive(comma_positive),
    .code_valid(char_valid),
    .code(code),
    .data(char_data),
    .error(char_error)
  );

endmodule
