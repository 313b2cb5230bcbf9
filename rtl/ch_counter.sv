module ch_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  logic count_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(count),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + WIDTH'(1);
    end
  end

endmodule
