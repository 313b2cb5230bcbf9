module part_write_port
  import dsl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CHANNELS-1:0]   head_valid,
  input  logic [ENTRY_BITS-1:0] head [CHANNELS],
  output logic [CHANNELS-1:0]   pop,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [7:0]            wr_addr,
  output logic [3:0]            wr_mask,
  output logic [127:0]          wr_data
);

  logic                  last;
  logic                  free;
  logic                  load;
  logic                  output_clk;
  logic                  channel;
  logic [CHANNELS-1:0]   grant;
  int                    best;
  logic [ENTRY_BITS-1:0] selected;

  // round robin, the channel after the one served last ranks first
  always_comb begin
    best = CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      if (head_valid[c] && (c + CHANNELS - 1 - int'(last)) % CHANNELS < best) begin
        best = (c + CHANNELS - 1 - int'(last)) % CHANNELS;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = head_valid[c] && (c + CHANNELS - 1 - int'(last)) % CHANNELS == best;
    end
  end

  always_comb begin
    selected = '0;
    channel = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        selected = selected | head[c];
        channel = 1'(c);
      end
    end
  end

  // wr_ready comes straight from the pin, so a write can leave every cycle
  assign free = !wr_valid || wr_ready;
  assign load = free && head_valid != '0;
  assign pop = free ? grant : '0;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_mask <= '0;
      wr_data <= '0;
    end else begin
      wr_addr <= {channel, selected[ENTRY_REGION], selected[ENTRY_INDEX_LSB +: 6]};
      wr_mask <= selected[ENTRY_MASK_LSB +: 4];
      wr_data <= selected[RECORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      last <= 1'(CHANNELS - 1);
    end else begin
      if (free) begin
        wr_valid <= load;
      end
      if (load) begin
        last <= channel;
      end
    end
  end

endmodule
