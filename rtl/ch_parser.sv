module ch_parser
  import dsl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [15:0]              timeout_cycles,
  input  logic                     char_valid,
  input  logic [7:0]               char_data,
  input  logic                     char_error,
  output logic                     listening,
  output logic                     done,
  output logic                     complete,
  output logic                     timed_out,
  output logic                     code_error,
  output logic                     crc8_good,
  output logic                     crc16_good,
  output logic [2:0]               status,
  output logic [POSITION_BITS-1:0] fast_position,
  output logic [7:0]               parameter_byte,
  output logic [POSITION_BITS-1:0] safe1,
  output logic [POSITION_BITS-1:0] safe2
);

  logic        take;
  logic        last_char;
  logic        expired;
  logic [4:0]  index;
  logic [15:0] elapsed;
  logic [7:0]  crc8;
  logic [15:0] crc16;
  logic [7:0]  crc8_next;
  logic [15:0] crc16_next;
  logic        crc8_clk;
  logic        crc16_clk;
  logic        fast_clk;
  logic        parameter_clk;
  logic        safe1_clk;
  logic        safe2_clk;
  logic        crc8_load;
  logic        crc16_load;
  logic        fast_load;
  logic        parameter_load;
  logic        safe1_load;
  logic        safe2_load;
  logic        window_clk;
  logic        char_clk;

  assign take = listening && char_valid;
  assign last_char = take && index == 5'(DATA_CHARS - 1);
  assign expired = listening && elapsed >= timeout_cycles;

  // frame window and timeout
  clock_gate u_window_gate (
    .clk(clk),
    .enable(start || listening),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
      complete <= 1'b0;
      timed_out <= 1'b0;
      code_error <= 1'b0;
      elapsed <= '0;
    end else if (start) begin
      listening <= 1'b1;
      complete <= 1'b0;
      timed_out <= 1'b0;
      code_error <= 1'b0;
      elapsed <= 16'd1;
    end else begin
      elapsed <= elapsed + 16'd1;
      if (last_char || expired) begin
        listening <= 1'b0;
        complete <= last_char;
        timed_out <= !last_char;
      end
      if (take && char_error) begin
        code_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= !start && (last_char || expired);
    end
  end

  // character count and frame status
  clock_gate u_char_gate (
    .clk(clk),
    .enable(start || take),
    .test_enable(scan_en),
    .gated_clk(char_clk)
  );

  always_ff @(posedge char_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      status <= '0;
    end else if (start) begin
      index <= '0;
    end else begin
      index <= index + 5'd1;
      if (index == 5'd0) begin
        status <= char_data[2:0];
      end
    end
  end

  // field capture, one shift per character
  assign fast_load = take && index >= 5'd1 && index <= 5'd5;
  assign parameter_load = take && index == 5'd6;
  assign safe1_load = take && index >= 5'd8 && index <= 5'd12;
  assign safe2_load = take && index >= 5'd13 && index <= 5'd17;

  clock_gate u_fast_gate (
    .clk(clk),
    .enable(fast_load),
    .test_enable(scan_en),
    .gated_clk(fast_clk)
  );

  clock_gate u_parameter_gate (
    .clk(clk),
    .enable(parameter_load),
    .test_enable(scan_en),
    .gated_clk(parameter_clk)
  );

  clock_gate u_safe1_gate (
    .clk(clk),
    .enable(safe1_load),
    .test_enable(scan_en),
    .gated_clk(safe1_clk)
  );

  clock_gate u_safe2_gate (
    .clk(clk),
    .enable(safe2_load),
    .test_enable(scan_en),
    .gated_clk(safe2_clk)
  );

  always_ff @(posedge fast_clk) begin
    fast_position <= {char_data, fast_position[POSITION_BITS-1:8]};
  end

  always_ff @(posedge parameter_clk) begin
    parameter_byte <= char_data;
  end

  always_ff @(posedge safe1_clk) begin
    safe1 <= {char_data, safe1[POSITION_BITS-1:8]};
  end

  always_ff @(posedge safe2_clk) begin
    safe2 <= {char_data, safe2[POSITION_BITS-1:8]};
  end

  // checks run over the data and its crc, so a good frame leaves zero
  ch_crc_byte #(
    .WIDTH(8),
    .POLY(CRC8_POLY)
  ) u_crc8 (
    .crc_in(crc8),
    .data(char_data),
    .crc_out(crc8_next)
  );

  ch_crc_byte #(
    .WIDTH(16),
    .POLY(CRC16_POLY)
  ) u_crc16 (
    .crc_in(crc16),
    .data(char_data),
    .crc_out(crc16_next)
  );

  assign crc8_load = start || (take && index <= 5'd7);
  assign crc16_load = start || (take && index >= 5'd8);

  clock_gate u_crc8_gate (
    .clk(clk),
    .enable(crc8_load),
    .test_enable(scan_en),
    .gated_clk(crc8_clk)
  );

  clock_gate u_crc16_gate (
    .clk(clk),
    .enable(crc16_load),
    .test_enable(scan_en),
    .gated_clk(crc16_clk)
  );

  always_ff @(posedge crc8_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc8 <= CRC8_INIT;
    end else if (start) begin
      crc8 <= CRC8_INIT;
    end else begin
      crc8 <= crc8_next;
    end
  end

  always_ff @(posedge crc16_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc16 <= CRC16_INIT;
    end else if (start) begin
      crc16 <= CRC16_INIT;
    end else begin
      crc16 <= crc16_next;
    end
  end

  assign crc8_good = crc8 == 8'd0;
  assign crc16_good = crc16 == 16'd0;

endmodule
