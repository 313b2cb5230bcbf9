module top_fanout
  import dsl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 channel_request,
  input  logic [1:0]                           channel_partition,
  input  logic                                 channel_write,
  input  logic [7:0]                           channel_addr,
  input  logic [31:0]                          channel_wdata,
  input  logic                                 channel_reading,
  output logic [31:0]                          channel_read_data,

  output logic [PARTITIONS-1:0]                reg_sel,
  output logic                                 reg_write,
  output logic [7:0]                           reg_addr,
  output logic [31:0]                          reg_wdata,
  input  logic [PARTITIONS-1:0][31:0]          reg_rdata,

  input  logic                                 sync_pulse,
  input  logic [31:0]                          sync_time,
  output logic                                 tb_sync,
  output logic [31:0]                          tb_time,

  input  logic [PARTITIONS-1:0][CHANNELS-1:0]  partition_fault,
  output logic [AXES-1:0]                      fault
);

  logic [1:0] read_partition;
  logic access_clk;
  logic time_clk;
  logic read_clk;
  logic [AXES-1:0] fault_next;

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_sel <= '0;
      tb_sync <= 1'b0;
      fault <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        reg_sel[p] <= channel_request && channel_partition == 2'(p);
      end
      tb_sync <= sync_pulse;
      fault <= fault_next;
    end
  end

  clock_gate u_access_gate (
    .clk(clk),
    .enable(channel_request),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    reg_write <= channel_write;
    reg_addr <= channel_addr;
    reg_wdata <= channel_wdata;
    read_partition <= channel_partition;
  end

  // sync time, which moves only with a sync
  clock_gate u_time_gate (
    .clk(clk),
    .enable(sync_pulse),
    .test_enable(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_time <= '0;
    end else begin
      tb_time <= sync_time;
    end
  end

  // read-back, sampled through the bridge's channel access because a partition holds its read
  // data until the next read
  clock_gate u_read_gate (
    .clk(clk),
    .enable(channel_reading),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    channel_read_data <= reg_rdata[read_partition];
  end

  // fault collection
  always_comb begin
    fault_next = '0;
    for (int a = 0; a < AXES_PRESENT; a++) begin
      fault_next[a] = partition_fault[a / CHANNELS][a % CHANNELS];
    end
  end

endmodule
