module part_register_bus
  import dsl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                reg_sel,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [23:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  output logic [CHANNELS-1:0] channel_write,
  output logic [5:0]          address,
  output logic [23:0]         write_data,
  input  logic [31:0]         read_data [CHANNELS]
);

  logic        selected;
  logic        writing;
  logic [1:0]  channel;
  logic        read;
  logic        access_clk;
  logic        read_clk;
  logic [31:0] read_value;

  // pin registers
  clock_gate u_access_gate (
    .clk(clk),
    .enable(reg_sel),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      address <= '0;
      write_data <= '0;
    end else begin
      channel <= reg_addr[7:6];
      address <= reg_addr[5:0];
      write_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      writing <= 1'b0;
    end else begin
      selected <= reg_sel;
      writing <= reg_write;
    end
  end

  // absent channels read 0 and ignore writes
  always_comb begin
    read_value = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_write[c] = selected && writing && channel == 2'(c);
      if (channel == 2'(c)) begin
        read_value = read_data[c];
      end
    end
  end

  // read data, held until the next read
  assign read = selected && !writing;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
