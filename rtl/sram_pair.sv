module sram_pair (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  // A_DLY is tied high as the datasheet asks; the BIST port is unused
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(row),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
