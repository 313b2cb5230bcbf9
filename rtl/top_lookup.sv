module top_lookup
  import dsl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cl_req_valid,
  output logic                  cl_req_ready,
  input  logic [2:0]            cl_req_axis,
  input  logic [5:0]            cl_req_age,

  input  logic                  slot_request,

  input  logic                  update_valid,
  input  logic [2:0]            update_axis,
  input  logic [5:0]            update_index,

  output logic                  lookup_valid,
  output logic [1:0]            lookup_latest,
  output logic [1:0]            lookup_age,

  output logic                  read_valid,
  output logic                  read_zero,
  output logic [1:0]            read_quad,
  output logic [7:0]            read_row,

  output logic [AXES-1:0][5:0]  latest_index,
  output logic [AXES-1:0][6:0]  fill_count
);

  localparam logic [6:0] FULL = 7'(RING_SLOTS);

  logic request_valid;
  logic [2:0] request_axis;
  logic [5:0] request_age;
  logic bypass;
  logic [5:0] latest;
  logic [6:0] fill;
  logic [6:0] fill_table;
  logic [5:0] slot;

  // request register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      cl_req_ready <= !slot_request;
      request_valid <= cl_req_valid && cl_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_axis <= cl_req_axis;
    request_age <= cl_req_age;
  end

  // latest index and fill count, moved at the edge the record's bank command is issued
  for (genvar a = 0; a < AXES; a++) begin : g_axis
    logic table_clk;
    logic [5:0] latest_value;
    logic [6:0] fill_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(update_valid && update_axis == 3'(a)),
      .test_enable(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        latest_value <= '0;
        fill_value <= '0;
      end else begin
        latest_value <= update_index;
        if (fill_value != FULL) begin
          fill_value <= fill_value + 1'b1;
        end
      end
    end

    assign latest_index[a] = latest_value;
    assign fill_count[a] = fill_value;
  end

  // lookup, with the record write issued at this same edge bypassed in
  assign bypass = update_valid && update_axis == request_axis;
  assign fill_table = fill_count[request_axis];

  always_comb begin
    if (bypass) begin
      latest = update_index;
      fill = fill_table == FULL ? FULL : fill_table + 1'b1;
    end else begin
      latest = latest_index[request_axis];
      fill = fill_table;
    end
  end

  assign slot = latest - request_age;
  assign lookup_valid = request_valid;
  assign lookup_latest = latest[1:0];
  assign lookup_age = request_age[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_zero <= {1'b0, request_age} >= fill;
    read_quad <= slot[1:0];
    read_row <= {1'b0, request_axis, slot[5:2]};
  end

endmodule
