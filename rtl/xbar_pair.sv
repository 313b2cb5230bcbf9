module xbar_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       read_enable,
  input  logic [7:0]       read_row,

  input  logic [1:0]       write_enable,
  input  logic [7:0]       write_row,
  input  logic [63:0]      write_data,

  input  logic [1:0]       bridge_enable,
  input  logic             bridge_write,
  input  logic [7:0]       bridge_row,
  input  logic [31:0]      bridge_data,
  input  logic [31:0]      bridge_mask,

  output logic [1:0][31:0] read_data
);

  logic reading;
  logic writing;
  logic bridging;
  logic command_enable;
  logic command_write;
  logic [7:0] command_row;
  logic [63:0] command_data;
  logic [63:0] command_mask;
  logic command_clk;
  logic read_pending;
  logic [63:0] sram_data;
  logic read_clk;

  assign reading = read_enable != '0;
  assign writing = write_enable != '0;
  assign bridging = bridge_enable != '0;

  // command register, one row for both lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      command_enable <= reading || writing || bridging;
      command_write <= writing || (bridging && bridge_write);
      read_pending <= command_enable && !command_write;
    end
  end

  clock_gate u_command_gate (
    .clk(clk),
    .enable(reading || writing || bridging),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  // a lane that is neither written nor taken by the bridge keeps its bits under a clear mask
  always_ff @(posedge command_clk) begin
    if (reading) begin
      command_row <= read_row;
    end else if (writing) begin
      command_row <= write_row;
    end else begin
      command_row <= bridge_row;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (write_enable[lane]) begin
        command_data[32*lane +: 32] <= write_data[32*lane +: 32];
        command_mask[32*lane +: 32] <= '1;
      end else begin
        command_data[32*lane +: 32] <= bridge_data;
        command_mask[32*lane +: 32] <= bridge_enable[lane] ? bridge_mask : '0;
      end
    end
  end

  // the clock pin stays on the ungated core clock
  sram_pair u_sram (
    .clk(clk),
    .enable(command_enable),
    .write(command_write),
    .row(command_row),
    .write_data(command_data),
    .bit_mask(command_mask),
    .read_data(sram_data)
  );

  // read data straight from the macro pins
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
