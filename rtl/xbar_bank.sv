module xbar_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_row,

  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,

  input  logic        bridge_enable,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_row,
  input  logic [31:0] bridge_data,
  input  logic [31:0] bridge_mask,

  output logic [31:0] read_data
);

  logic command_enable;
  logic command_write;
  logic [7:0] command_row;
  logic [31:0] command_data;
  logic [31:0] command_mask;
  logic command_clk;
  logic read_pending;
  logic [31:0] sram_data;
  logic read_clk;

  // command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      command_enable <= read_enable || write_enable || bridge_enable;
      command_write <= write_enable || (bridge_enable && bridge_write);
      read_pending <= command_enable && !command_write;
    end
  end

  clock_gate u_command_gate (
    .clk(clk),
    .enable(read_enable || write_enable || bridge_enable),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (read_enable) begin
      command_row <= read_row;
    end else if (write_enable) begin
      command_row <= write_row;
    end else begin
      command_row <= bridge_row;
    end
    if (write_enable) begin
      command_data <= write_data;
      command_mask <= '1;
    end else begin
      command_data <= bridge_data;
      command_mask <= bridge_mask;
    end
  end

  // the clock pin stays on the ungated core clock
  sram_bank u_sram (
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
