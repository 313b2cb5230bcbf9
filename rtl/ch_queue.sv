module ch_queue
  import dsl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic                  pop,
  output logic                  room,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head
);

  logic                  write_index;
  logic                  read_index;
  logic [1:0]            count;
  logic                  accept;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  // room is taken from the count alone, so a pop in the same cycle does not help
  assign room = count != 2'(QUEUE_DEPTH);
  assign accept = push && room;
  assign head_valid = count != 2'd0;
  assign head = read_index ? g_entry[1].stored : g_entry[0].stored;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && write_index == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= '0;
    end else begin
      if (accept) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      count <= count + 2'(accept) - 2'(pop);
    end
  end

endmodule
