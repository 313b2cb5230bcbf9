module ch_encoder
  import dsl_pkg::*;
(
  input  logic                 rd_positive,
  input  logic [7:0]           data,
  output logic [CHAR_BITS-1:0] code,
  output logic                 rd_next
);

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six;
  logic [3:0] four;
  logic       six_alternating;
  logic       four_alternating;
  logic       six_unbalanced;
  logic       four_unbalanced;
  logic       rd_middle;
  logic       alternate;

  assign x = data[4:0];
  assign y = data[7:5];

  // 5b/6b, negative column, with the codes that flip at positive disparity
  always_comb begin
    six_alternating = 1'b0;
    case (x)
      5'd0: begin
        six = 6'b100111;
        six_alternating = 1'b1;
      end
      5'd1: begin
        six = 6'b011101;
        six_alternating = 1'b1;
      end
      5'd2: begin
        six = 6'b101101;
        six_alternating = 1'b1;
      end
      5'd3: six = 6'b110001;
      5'd4: begin
        six = 6'b110101;
        six_alternating = 1'b1;
      end
      5'd5: six = 6'b101001;
      5'd6: six = 6'b011001;
      5'd7: begin
        six = 6'b111000;
        six_alternating = 1'b1;
      end
      5'd8: begin
        six = 6'b111001;
        six_alternating = 1'b1;
      end
      5'd9: six = 6'b100101;
      5'd10: six = 6'b010101;
      5'd11: six = 6'b110100;
      5'd12: six = 6'b001101;
      5'd13: six = 6'b101100;
      5'd14: six = 6'b011100;
      5'd15: begin
        six = 6'b010111;
        six_alternating = 1'b1;
      end
      5'd16: begin
        six = 6'b011011;
        six_alternating = 1'b1;
      end
      5'd17: six = 6'b100011;
      5'd18: six = 6'b010011;
      5'd19: six = 6'b110010;
      5'd20: six = 6'b001011;
      5'd21: six = 6'b101010;
      5'd22: six = 6'b011010;
      5'd23: begin
        six = 6'b111010;
        six_alternating = 1'b1;
      end
      5'd24: begin
        six = 6'b110011;
        six_alternating = 1'b1;
      end
      5'd25: six = 6'b100110;
      5'd26: six = 6'b010110;
      5'd27: begin
        six = 6'b110110;
        six_alternating = 1'b1;
      end
      5'd28: six = 6'b001110;
      5'd29: begin
        six = 6'b101110;
        six_alternating = 1'b1;
      end
      5'd30: begin
        six = 6'b011110;
        six_alternating = 1'b1;
      end
      default: begin
        six = 6'b101011;
        six_alternating = 1'b1;
      end
    endcase
  end

  // D.07 alternates but is balanced
  assign six_unbalanced = six_alternating && x != 5'd7;
  assign rd_middle = rd_positive ^ six_unbalanced;
  assign alternate = y == 3'd7 && (rd_middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20));

  // 3b/4b, negative column
  always_comb begin
    four_alternating = 1'b1;
    case (y)
      3'd0: four = 4'b1011;
      3'd1: begin
        four = 4'b1001;
        four_alternating = 1'b0;
      end
      3'd2: begin
        four = 4'b0101;
        four_alternating = 1'b0;
      end
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: begin
        four = 4'b1010;
        four_alternating = 1'b0;
      end
      3'd6: begin
        four = 4'b0110;
        four_alternating = 1'b0;
      end
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase
  end

  assign four_unbalanced = four_alternating && y != 3'd3;
  assign rd_next = rd_middle ^ four_unbalanced;

  assign code[9:4] = (rd_positive && six_alternating) ? ~six : six;
  assign code[3:0] = (rd_middle && four_alternating) ? ~four : four;

endmodule
