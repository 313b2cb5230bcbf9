module xbar_lanes
  import dsl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       read_valid,
  input  logic                       read_zero,
  input  logic [1:0]                 read_quad,

  input  logic [BANKS-1:0][31:0]     bank_data,
  input  logic [3:0]                 bridge_bank,
  input  logic                       bridge_reading,
  output logic [31:0]                bridge_data,

  output logic                       cl_rsp_valid,
  output logic [127:0]               cl_rsp_data
);

  logic [2:0] valid_pipe;
  logic zero_command;
  logic zero_sram;
  logic [1:0] quad_command;
  logic [1:0] quad_sram;
  logic [QUADS-1:0] lane_select;
  logic [127:0] lane_data;
  logic [3:0][31:0] bridge_lane;
  logic response_clk;
  logic bridge_clk;

  // read tracking, edges 2 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      lane_select <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], read_valid};
      for (int q = 0; q < QUADS; q++) begin
        lane_select[q] <= valid_pipe[1] && !zero_sram && quad_sram == 2'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    zero_command <= read_zero;
    zero_sram <= zero_command;
    quad_command <= read_quad;
    quad_sram <= quad_command;
  end

  // lane j takes banks j, 4+j, 8+j and 12+j, and a zero record selects none of them
  always_comb begin
    lane_data = '0;
    for (int j = 0; j < 4; j++) begin
      for (int q = 0; q < QUADS; q++) begin
        lane_data[32*j +: 32] = lane_data[32*j +: 32] | ({32{lane_select[q]}} & bank_data[4*q + j]);
      end
    end
  end

  // response at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_rsp_valid <= 1'b0;
    end else begin
      cl_rsp_valid <= valid_pipe[2];
    end
  end

  // the data loads with a read and returns to 0 the edge after, so it idles at 0
  clock_gate u_response_gate (
    .clk(clk),
    .enable(valid_pipe[2] || cl_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_rsp_data <= '0;
    end else begin
      cl_rsp_data <= lane_data;
    end
  end

  // bridge word
  // Each lane's 2x2 block registers its own bank of the bridge's quad, so that no select spans the
  // memory band in one cycle; the lane is chosen a cycle later, in time for the bridge's read wait.
  clock_gate u_bridge_gate (
    .clk(clk),
    .enable(bridge_reading),
    .test_enable(scan_en),
    .gated_clk(bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    for (int j = 0; j < 4; j++) begin
      bridge_lane[j] <= bank_data[4*bridge_bank[3:2] + j];
    end
  end

  assign bridge_data = bridge_lane[bridge_bank[1:0]];

endmodule
