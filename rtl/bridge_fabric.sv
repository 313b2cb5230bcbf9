module bridge_fabric
  import dsl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [14:0]  ahb_haddr,
  // only bit 1 tells a transfer from IDLE and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         core_reset_n,
  output logic         request,
  output logic [14:0]  held_addr,
  output logic         held_write,
  output logic [1:0]   held_size,
  output logic [31:0]  held_wdata,
  input  logic         acknowledge,
  input  logic [31:0]  result
);

  typedef enum logic [2:0] {
    FABRIC_START,
    FABRIC_READY,
    FABRIC_ERROR,
    FABRIC_DATA,
    FABRIC_HOLD,
    FABRIC_REQUEST
  } fabric_state_t;

  fabric_state_t state;
  logic core_alive;
  logic acknowledge_seen;
  logic address_phase;
  logic is_memory;
  logic is_top;
  logic is_channel;
  logic misaligned;
  logic refused;
  logic accept;
  logic address_clk;
  logic data_clk;
  logic returning;
  logic returned;
  logic read_clk;

  sync_cell u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_reset_n),
    .q(core_alive)
  );

  sync_cell u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // address phase decode, straight from the pins
  assign address_phase = state == FABRIC_READY && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign is_memory = !ahb_haddr[14];
  assign is_top = ahb_haddr[14:6] == 9'b1_0000_0000;
  assign is_channel = ahb_haddr[14:11] == 4'b1100 && 32'(ahb_haddr[10:8]) < AXES_PRESENT;
  assign misaligned = (ahb_hsize == 3'd1 && ahb_haddr[0]) || (ahb_hsize == 3'd2 && ahb_haddr[1:0] != 2'b00);
  assign refused = !(is_memory || is_top || is_channel) || ahb_hsize > 3'd2 || misaligned || (!is_memory && ahb_hsize != 3'd2) || !core_alive;
  assign accept = address_phase && !refused;

  // held transfer, loaded only for a new one
  clock_gate u_address_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_addr <= ahb_haddr;
    held_write <= ahb_hwrite;
    held_size <= ahb_hsize[1:0];
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(state == FABRIC_DATA),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_wdata <= ahb_hwdata;
  end

  // a reset leaves the start state through a two-cycle error, which ends a data phase that the reset cut off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FABRIC_START;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        FABRIC_START: begin
          ahb_hresp <= 1'b1;
          state <= FABRIC_ERROR;
        end
        FABRIC_READY: begin
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= refused;
            state <= refused ? FABRIC_ERROR : FABRIC_DATA;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        FABRIC_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= FABRIC_READY;
        end
        FABRIC_DATA, FABRIC_HOLD: begin
          if (!core_alive) begin
            ahb_hresp <= 1'b1;
            state <= FABRIC_ERROR;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= FABRIC_REQUEST;
          end else begin
            state <= FABRIC_HOLD;
          end
        end
        FABRIC_REQUEST: begin
          if (!core_alive) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= FABRIC_ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state <= FABRIC_READY;
          end
        end
        default: begin
          state <= FABRIC_START;
        end
      endcase
    end
  end

  // read data, driven for one cycle and 0 otherwise
  // The gate opens in the returning cycle and the one after it, by a flag rather than by the data, so
  // that an undefined word read from memory is cleared the next cycle as before.
  assign returning = state == FABRIC_REQUEST && core_alive && acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= returning;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(returning || returned),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (returning && !held_write) begin
      ahb_hrdata <= result;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
