module top_reset
  import dsl_pkg::*;
(
  input  logic clk,
  input  logic port_reset_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_to_other_n
);

  localparam int COUNT_BITS = $clog2(RESET_STRETCH);

  // the two synchroniser edges and the output flop make up the rest of the stretch
  localparam logic [COUNT_BITS-1:0] RELEASE_COUNT = COUNT_BITS'(RESET_STRETCH - 3);

  logic released;
  logic [COUNT_BITS-1:0] count;
  logic stretched_n;
  logic counter_reset_n;

  sync_cell u_sync (
    .clk(clk),
    .rst_n(port_reset_n),
    .d(1'b1),
    .q(released)
  );

  // the counter is cleared by the synchroniser output, so the port reaches no other flop; in
  // test mode the port clears it directly, because the synchroniser is then a scan flop and
  // would clear the counter while data shifts through it
  assign counter_reset_n = test_mode ? port_reset_n : released;

  always_ff @(posedge clk or negedge counter_reset_n) begin
    if (!counter_reset_n) begin
      count <= '0;
      stretched_n <= 1'b0;
    end else begin
      if (!stretched_n) begin
        count <= count + 1'b1;
      end
      if (count == RELEASE_COUNT) begin
        stretched_n <= 1'b1;
      end
    end
  end

  assign reset_n = test_mode ? port_reset_n : stretched_n;
  assign reset_to_other_n = stretched_n;

endmodule
