module ch_crc_byte #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] POLY = '0
) (
  input  logic [WIDTH-1:0] crc_in,
  input  logic [7:0]       data,
  output logic [WIDTH-1:0] crc_out
);

  // most significant bit of the byte first
  always_comb begin
    crc_out = crc_in;
    for (int i = 7; i >= 0; i--) begin
      if (crc_out[WIDTH-1] ^ data[i]) begin
        crc_out = {crc_out[WIDTH-2:0], 1'b0} ^ POLY;
      end else begin
        crc_out = {crc_out[WIDTH-2:0], 1'b0};
      end
    end
  end

endmodule
