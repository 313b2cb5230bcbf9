module xbar_select
  import dsl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [PARTITIONS-1:0]           head_valid,
  input  logic [PARTITIONS-1:0][7:0]      head_addr,
  input  logic [PARTITIONS-1:0][3:0]      head_mask,
  input  logic [PARTITIONS-1:0][127:0]    head_data,
  output logic [PARTITIONS-1:0]           pop,

  input  logic                            lookup_valid,
  input  logic [1:0]                      lookup_latest,
  input  logic [1:0]                      lookup_age,

  input  logic                            read_valid,
  input  logic                            read_zero,
  input  logic [1:0]                      read_quad,

  input  logic                            bridge_valid,
  input  logic [3:0]                      bridge_bank,
  output logic                            bridge_grant,

  output logic [BANKS-1:0]                read_enable,
  output logic [BANKS-1:0]                write_enable,
  output logic [BANKS-1:0]                bridge_enable,
  output logic [7:0]                      write_row,
  output logic [127:0]                    write_data,

  output logic                            update_valid,
  output logic [2:0]                      update_axis,
  output logic [5:0]                      update_index,

  output logic                            slot_request
);

  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);
  localparam logic [WAIT_BITS-1:0] STARVED = WAIT_BITS'(WAIT_LIMIT);

  logic [PARTITIONS-1:0][2:0] head_axis;
  logic [PARTITIONS-1:0] candidate;
  logic [PARTITIONS-1:0] blocks_bridge;
  logic [PARTITIONS-1:0] starved;
  logic [PARTITIONS-1:0] eligible;
  logic [PARTITIONS-1:0] grant;
  logic [PARTITIONS-1:0][WAIT_BITS-1:0] wait_count;
  logic [1:0] last_grant;

  logic [WAIT_BITS-1:0] bridge_wait;
  logic bridge_starved;
  logic [2:0] slot_recent;

  logic selected_valid;
  logic selected_region;
  logic [2:0] selected_axis;
  logic [5:0] selected_index;
  logic [3:0] selected_mask;
  logic [127:0] selected_data;

  logic next_region;
  logic [2:0] next_axis;
  logic [5:0] next_index;
  logic [3:0] next_mask;
  logic [127:0] next_data;
  logic selected_clk;
  logic [PARTITIONS-1:0] wait_clk;
  logic bridge_wait_clk;

  // partition number into the quad address
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_head
    if (CHANNELS > 1) begin : g_channel
      assign head_axis[p] = 3'(p * CHANNELS) | {2'b00, head_addr[p][7]};
    end else begin : g_single
      assign head_axis[p] = 3'(p);
    end

    // the read's quad is the latest index less the age, so the age is added to each head's
    // quad instead and the late index meets a single compare
    assign candidate[p] = head_valid[p] && !(lookup_valid && head_addr[p][1:0] + lookup_age == lookup_latest);
`ifdef MEMORY_256X64
    assign blocks_bridge[p] = bridge_starved && head_addr[p][1:0] == bridge_bank[3:2]
      && (head_mask[p][bridge_bank[1:0]] || head_mask[p][bridge_bank[1:0] ^ 2'b01]);
`else
    assign blocks_bridge[p] = bridge_starved && head_addr[p][1:0] == bridge_bank[3:2] && head_mask[p][bridge_bank[1:0]];
`endif
    assign starved[p] = wait_count[p] == STARVED;
  end

  // a write that has waited its limit goes ahead of the others, and none but such a write
  // may take the bank of a bridge access that has waited its limit
  always_comb begin
    if ((candidate & starved) != '0) begin
      eligible = candidate & starved;
    end else begin
      eligible = candidate & ~blocks_bridge;
    end
  end

  // round robin after the last grant
  always_comb begin
    grant = '0;
    for (int step = 1; step <= PARTITIONS; step++) begin
      logic [1:0] p;
      p = last_grant + 2'(step);
      if (eligible[p] && grant == '0) begin
        grant[p] = 1'b1;
      end
    end
  end

  assign pop = grant;

  always_comb begin
    next_region = 1'b0;
    next_axis = '0;
    next_index = '0;
    next_mask = '0;
    next_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (grant[p]) begin
        next_region = head_addr[p][6];
        next_axis = head_axis[p];
        next_index = head_addr[p][5:0];
        next_mask = head_mask[p];
        next_data = head_data[p];
      end
    end
  end

  // selected write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      last_grant <= '0;
    end else begin
      selected_valid <= grant != '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (grant[p]) begin
          last_grant <= 2'(p);
        end
      end
    end
  end

  clock_gate u_selected_gate (
    .clk(clk),
    .enable(grant != '0),
    .test_enable(scan_en),
    .gated_clk(selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_region <= next_region;
    selected_axis <= next_axis;
    selected_index <= next_index;
    selected_mask <= next_mask;
    selected_data <= next_data;
  end

  assign write_row = {selected_region, selected_axis, selected_index[5:2]};
  assign write_data = selected_data;
  assign update_valid = selected_valid && !selected_region;
  assign update_axis = selected_axis;
  assign update_index = selected_index;

  // bank commands: the read first, then the selected write, then the bridge
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here;

    assign read_here = read_valid && read_quad == 2'(b / 4);
    assign read_enable[b] = read_here && !read_zero;
    assign write_enable[b] = selected_valid && selected_index[1:0] == 2'(b / 4) && selected_mask[b % 4];
`ifdef MEMORY_256X64
    // both banks of a pair share one macro and so one row at an edge
    assign bridge_enable[b] = bridge_valid && bridge_bank == 4'(b) && !read_here && !write_enable[b]
      && !write_enable[b ^ 1];
`else
    assign bridge_enable[b] = bridge_valid && bridge_bank == 4'(b) && !read_here && !write_enable[b];
`endif
  end

  assign bridge_grant = bridge_enable != '0;

  // bounded wait, counted only while a head or the bridge waits
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_wait
    clock_gate u_wait_gate (
      .clk(clk),
      .enable(head_valid[p] || wait_count[p] != '0),
      .test_enable(scan_en),
      .gated_clk(wait_clk[p])
    );

    always_ff @(posedge wait_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        wait_count[p] <= '0;
      end else if (!head_valid[p] || grant[p]) begin
        wait_count[p] <= '0;
      end else if (!starved[p]) begin
        wait_count[p] <= wait_count[p] + 1'b1;
      end
    end
  end

  clock_gate u_bridge_wait_gate (
    .clk(clk),
    .enable(bridge_valid || bridge_wait != '0),
    .test_enable(scan_en),
    .gated_clk(bridge_wait_clk)
  );

  always_ff @(posedge bridge_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_wait <= '0;
    end else if (!bridge_valid || bridge_grant) begin
      bridge_wait <= '0;
    end else if (!bridge_starved) begin
      bridge_wait <= bridge_wait + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_recent <= '0;
    end else begin
      slot_recent <= {slot_recent[1:0], slot_request};
    end
  end

  assign bridge_starved = bridge_wait == STARVED;

  // a slot reaches the banks three edges after it is asked for, so no second one is asked for before then
  assign slot_request = (starved != '0 || bridge_starved) && slot_recent == '0;

endmodule
