module xbar_landing
  import dsl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [7:0]    wr_addr,
  input  logic [3:0]    wr_mask,
  input  logic [127:0]  wr_data,

  input  logic          pop,
  output logic          head_valid,
  output logic [7:0]    head_addr,
  output logic [3:0]    head_mask,
  output logic [127:0]  head_data
);

  localparam int ENTRY_WIDTH = 8 + 4 + 128;
  localparam logic [1:0] LAST = 2'(LANDING_DEPTH - 1);

  logic [ENTRY_WIDTH-1:0] entry [LANDING_DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [1:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic push;

  assign push = wr_valid && wr_ready;

  // ready is taken from the count before this edge, which leaves room for a write at this
  // edge and for the one the partition sends before it sees ready fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      wr_ready <= 1'b0;
    end else begin
      count <= count - {1'b0, pop} + {1'b0, push};
      wr_ready <= count <= 2'd1;
      if (push) begin
        write_pointer <= write_pointer == LAST ? 2'd0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? 2'd0 : read_pointer + 1'b1;
      end
    end
  end

  // entries, loaded straight from the pins
  for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {wr_addr, wr_mask, wr_data};
    end

    assign entry[i] = value;
  end

  always_comb begin
    head = entry[0];
    for (int i = 1; i < LANDING_DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head = entry[i];
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head_addr = head[ENTRY_WIDTH-1 -: 8];
  assign head_mask = head[131:128];
  assign head_data = head[127:0];

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == 2'(LANDING_DEPTH)));

endmodule
