module ch_decoder
  import dsl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 comma_found,
  input  logic                 comma_positive,
  input  logic                 code_valid,
  input  logic [CHAR_BITS-1:0] code,
  output logic [7:0]           data,
  output logic                 error
);

  logic       rd_positive;
  logic       rd_middle;
  logic       rd_next;
  logic [5:0] six;
  logic [3:0] four;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_inverted;
  logic       four_inverted;
  logic [5:0] six_normal;
  logic [3:0] four_normal;
  logic [4:0] x;
  logic [2:0] y;
  logic       six_valid;
  logic       four_valid;
  logic       alternate;
  logic       alternate_due;
  logic       six_disparity_error;
  logic       four_disparity_error;

  assign six = code[9:4];
  assign four = code[3:0];
  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  // fold the positive-disparity forms onto the negative column
  assign six_inverted = six_ones == 3'd2 || six == 6'b000111;
  assign four_inverted = four_ones == 3'd1 || four == 4'b0011;
  assign six_normal = six_inverted ? ~six : six;
  assign four_normal = four_inverted ? ~four : four;

  // 5b/6b, negative column, without K28 so that a K code reads as an error
  always_comb begin
    six_valid = 1'b1;
    case (six_normal)
      6'b100111: x = 5'd0;
      6'b011101: x = 5'd1;
      6'b101101: x = 5'd2;
      6'b110001: x = 5'd3;
      6'b110101: x = 5'd4;
      6'b101001: x = 5'd5;
      6'b011001: x = 5'd6;
      6'b111000: x = 5'd7;
      6'b111001: x = 5'd8;
      6'b100101: x = 5'd9;
      6'b010101: x = 5'd10;
      6'b110100: x = 5'd11;
      6'b001101: x = 5'd12;
      6'b101100: x = 5'd13;
      6'b011100: x = 5'd14;
      6'b010111: x = 5'd15;
      6'b011011: x = 5'd16;
      6'b100011: x = 5'd17;
      6'b010011: x = 5'd18;
      6'b110010: x = 5'd19;
      6'b001011: x = 5'd20;
      6'b101010: x = 5'd21;
      6'b011010: x = 5'd22;
      6'b111010: x = 5'd23;
      6'b110011: x = 5'd24;
      6'b100110: x = 5'd25;
      6'b010110: x = 5'd26;
      6'b110110: x = 5'd27;
      6'b001110: x = 5'd28;
      6'b101110: x = 5'd29;
      6'b011110: x = 5'd30;
      6'b101011: x = 5'd31;
      default: begin
        x = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // 3b/4b, negative column
  always_comb begin
    four_valid = 1'b1;
    alternate = 1'b0;
    case (four_normal)
      4'b1011: y = 3'd0;
      4'b1001: y = 3'd1;
      4'b0101: y = 3'd2;
      4'b1100: y = 3'd3;
      4'b1101: y = 3'd4;
      4'b1010: y = 3'd5;
      4'b0110: y = 3'd6;
      4'b1110: y = 3'd7;
      4'b0111: begin
        y = 3'd7;
        alternate = 1'b1;
      end
      default: begin
        y = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  // running disparity through both sub-blocks
  assign six_disparity_error = (six_ones == 3'd4 || six == 6'b111000) ? rd_positive : (six_inverted && !rd_positive);
  assign rd_middle = six_ones == 3'd4 ? 1'b1 : six_ones == 3'd2 ? 1'b0 : rd_positive;
  assign four_disparity_error = (four_ones == 3'd3 || four == 4'b1100) ? rd_middle : (four_inverted && !rd_middle);
  assign rd_next = four_ones == 3'd3 ? 1'b1 : four_ones == 3'd1 ? 1'b0 : rd_middle;

  // D.x.A7 stands exactly where D.x.P7 would close a run of five
  assign alternate_due = rd_middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20);

  assign data = {y, x};
  assign error = !six_valid || !four_valid || six_disparity_error || four_disparity_error || (y == 3'd7 && alternate != alternate_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_positive <= 1'b0;
    end else if (comma_found) begin
      rd_positive <= comma_positive;
    end else if (code_valid) begin
      rd_positive <= rd_next;
    end
  end

endmodule
