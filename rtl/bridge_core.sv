module bridge_core
  import dsl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fabric_reset_n,
  input  logic         request,
  input  logic [14:0]  held_addr,
  input  logic         held_write,
  input  logic [1:0]   held_size,
  input  logic [31:0]  held_wdata,
  output logic         acknowledge,
  output logic [31:0]  result,

  output logic         memory_valid,
  output logic [3:0]   memory_bank,
  output logic [7:0]   memory_row,
  output logic         memory_write,
  output logic [31:0]  memory_data,
  output logic [31:0]  memory_mask,
  input  logic         memory_grant,
  output logic         memory_reading,
  input  logic [31:0]  memory_read_data,

  output logic         register_write,
  output logic [3:0]   register_offset,
  output logic [1:0]   register_wdata,
  input  logic [31:0]  register_read_data,

  output logic         channel_request,
  output logic [1:0]   channel_partition,
  output logic         channel_write,
  output logic [7:0]   channel_addr,
  output logic [31:0]  channel_wdata,
  output logic         channel_reading,
  input  logic [31:0]  channel_read_data
);

  // edges from the grant to the read data in the lanes' bridge registers, and from the register bus
  // request to its read-back
  localparam logic [2:0] MEMORY_WAIT = 3'd3;
  localparam logic [2:0] CHANNEL_WAIT = 3'd4;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_START,
    CORE_MEMORY,
    CORE_READ,
    CORE_CHANNEL,
    CORE_DONE,
    CORE_ACK
  } core_state_t;

  core_state_t state;
  logic [2:0] wait_count;
  logic discard;
  logic request_seen;
  logic fabric_alive;
  logic take;
  logic copy_clk;
  logic result_load;
  logic [31:0] result_next;
  logic result_clk;

  logic [14:0] access_addr;
  logic access_write;
  logic [1:0] access_size;
  logic [31:0] access_wdata;
  logic is_memory;
  logic is_top;
  logic [2:0] access_axis;

  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  sync_cell u_fabric_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fabric_reset_n),
    .q(fabric_alive)
  );

  assign take = state == CORE_IDLE && request_seen && fabric_alive;

  // copy of the held fields, taken with the request
  clock_gate u_copy_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_addr <= held_addr;
    access_write <= held_write;
    access_size <= held_size;
    access_wdata <= held_wdata;
  end

  assign is_memory = !access_addr[14];
  assign is_top = access_addr[14:13] == 2'b10;
  assign access_axis = access_addr[10:8];

  // memory word, with byte and halfword writes by bit mask
  assign memory_valid = state == CORE_MEMORY;
  assign memory_bank = access_addr[5:2];
  assign memory_row = access_addr[13:6];
  assign memory_write = access_write;
  assign memory_data = access_wdata;
  assign memory_reading = state == CORE_READ;

  always_comb begin
    case (access_size)
      2'd0: memory_mask = 32'h0000_00FF << {access_addr[1:0], 3'b000};
      2'd1: memory_mask = 32'h0000_FFFF << {access_addr[1], 4'b0000};
      default: memory_mask = '1;
    endcase
  end

  // top registers
  assign register_write = state == CORE_START && is_top && access_write;
  assign register_offset = access_addr[5:2];
  assign register_wdata = access_wdata[1:0];

  // channel registers over the register bus
  assign channel_partition = 2'(access_axis / 3'(CHANNELS));
  assign channel_write = access_write;
  assign channel_addr = {2'(access_axis % 3'(CHANNELS)), access_addr[7:2]};
  assign channel_wdata = access_wdata;
  assign channel_reading = state == CORE_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      wait_count <= '0;
      discard <= 1'b0;
      acknowledge <= 1'b0;
      channel_request <= 1'b0;
    end else begin
      channel_request <= 1'b0;
      wait_count <= wait_count + 1'b1;
      if (state != CORE_IDLE && !fabric_alive) begin
        discard <= 1'b1;
      end
      case (state)
        CORE_IDLE: begin
          if (take) begin
            discard <= 1'b0;
            state <= CORE_START;
          end
        end
        CORE_START: begin
          wait_count <= '0;
          if (is_memory) begin
            state <= CORE_MEMORY;
          end else if (is_top) begin
            state <= CORE_DONE;
          end else begin
            channel_request <= 1'b1;
            state <= CORE_CHANNEL;
          end
        end
        CORE_MEMORY: begin
          wait_count <= '0;
          if (memory_grant) begin
            state <= access_write ? CORE_DONE : CORE_READ;
          end
        end
        CORE_READ: begin
          if (wait_count == MEMORY_WAIT) begin
            state <= CORE_DONE;
          end
        end
        CORE_CHANNEL: begin
          if (wait_count == CHANNEL_WAIT) begin
            state <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          // a discarded access ends without an acknowledge, which the fabric side would take for its next transfer
          if (discard || !fabric_alive) begin
            state <= CORE_IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= CORE_IDLE;
          end
        end
        default: begin
          state <= CORE_IDLE;
        end
      endcase
    end
  end

  // read result, held for the fabric side until the next access
  always_comb begin
    result_load = 1'b0;
    result_next = memory_read_data;
    if (!access_write) begin
      case (state)
        CORE_START: begin
          result_load = is_top;
          result_next = register_read_data;
        end
        CORE_READ: begin
          result_load = wait_count == MEMORY_WAIT;
        end
        CORE_CHANNEL: begin
          result_load = wait_count == CHANNEL_WAIT;
          result_next = channel_read_data;
        end
        default: begin
          result_load = 1'b0;
        end
      endcase
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
