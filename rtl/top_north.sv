module top_north
  import dsl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          fabric_reset_n,

  input  logic          cl_req_valid,
  output logic          cl_req_ready,
  input  logic [2:0]    cl_req_axis,
  input  logic [5:0]    cl_req_age,
  output logic [7:0]    cl_fault,
  input  logic          sync_strobe,

  input  logic          slot_request,
  input  logic          update_valid,
  input  logic [2:0]    update_axis,
  input  logic [5:0]    update_index,
  output logic          lookup_valid,
  output logic [1:0]    lookup_latest,
  output logic [1:0]    lookup_age,
  output logic          read_valid,
  output logic          read_zero,
  output logic [1:0]    read_quad,
  output logic [7:0]    read_row,

  input  logic          request,
  input  logic [14:0]   held_addr,
  input  logic          held_write,
  input  logic [1:0]    held_size,
  input  logic [31:0]   held_wdata,
  output logic          acknowledge,
  output logic [31:0]   result,

  output logic          memory_valid,
  output logic [3:0]    memory_bank,
  output logic [7:0]    memory_row,
  output logic          memory_write,
  output logic [31:0]   memory_data,
  output logic [31:0]   memory_mask,
  input  logic          memory_grant,
  output logic          memory_reading,
  input  logic [31:0]   memory_read_data,

  output logic          channel_request,
  output logic [1:0]    channel_partition,
  output logic          channel_write,
  output logic [7:0]    channel_addr,
  output logic [31:0]   channel_wdata,
  output logic          channel_reading,
  input  logic [31:0]   channel_read_data,

  input  logic [7:0]    fault,
  output logic          sync_pulse,
  output logic [31:0]   sync_time
);

  logic [AXES-1:0][5:0] latest_index;
  logic [AXES-1:0][6:0] fill_count;
  logic register_write;
  logic [3:0] register_offset;
  logic [1:0] register_wdata;
  logic [31:0] register_read_data;
  logic [31:0] time_count;
  logic [31:0] sync_count;
  logic [31:0] slot_count;
  logic sync_enable;
  logic sync_falling;
  logic strobe;
  logic strobe_last;
  logic sync_event;
  logic sync_clear;
  logic sync_load;
  logic sync_clk;
  logic slot_clear;
  logic slot_load;
  logic slot_clk;
  logic [7:0] revision;

  top_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cl_req_valid(cl_req_valid),
    .cl_req_ready(cl_req_ready),
    .cl_req_axis(cl_req_axis),
    .cl_req_age(cl_req_age),
    .slot_request(slot_request),
    .update_valid(update_valid),
    .update_axis(update_axis),
    .update_index(update_index),
    .lookup_valid(lookup_valid),
    .lookup_latest(lookup_latest),
    .lookup_age(lookup_age),
    .read_valid(read_valid),
    .read_zero(read_zero),
    .read_quad(read_quad),
    .read_row(read_row),
    .latest_index(latest_index),
    .fill_count(fill_count)
  );

  bridge_core u_bridge_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fabric_reset_n(fabric_reset_n),
    .request(request),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_size(held_size),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .result(result),
    .memory_valid(memory_valid),
    .memory_bank(memory_bank),
    .memory_row(memory_row),
    .memory_write(memory_write),
    .memory_data(memory_data),
    .memory_mask(memory_mask),
    .memory_grant(memory_grant),
    .memory_reading(memory_reading),
    .memory_read_data(memory_read_data),
    .register_write(register_write),
    .register_offset(register_offset),
    .register_wdata(register_wdata),
    .register_read_data(register_read_data),
    .channel_request(channel_request),
    .channel_partition(channel_partition),
    .channel_write(channel_write),
    .channel_addr(channel_addr),
    .channel_wdata(channel_wdata),
    .channel_reading(channel_reading),
    .channel_read_data(channel_read_data)
  );

  // time base
  // Both sampled values are compared under the polarity's present value, so that a write of
  // sync_falling with the strobe steady makes no sync, and the value before the access edge judges
  // an edge that the strobe shows in the access cycle, as sync_enable does.
  assign sync_event = (strobe ^ sync_falling) && !(strobe_last ^ sync_falling) && sync_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_last <= 1'b0;
      time_count <= '0;
      sync_pulse <= 1'b0;
      sync_enable <= 1'b1;
      sync_falling <= 1'b0;
      cl_fault <= '0;
    end else begin
      strobe <= sync_strobe;
      strobe_last <= strobe;
      time_count <= time_count + 1'b1;
      sync_pulse <= sync_event;
      if (register_write && register_offset == TREG_CONTROL[5:2]) begin
        sync_enable <= register_wdata[0];
        sync_falling <= register_wdata[1];
      end
      cl_fault <= fault;
    end
  end

  // a clearing write keeps an increment at its own edge
  assign sync_clear = register_write && register_offset == TREG_SYNC_COUNT[5:2];
  assign sync_load = sync_event || sync_clear;

  clock_gate u_sync_gate (
    .clk(clk),
    .enable(sync_load),
    .test_enable(scan_en),
    .gated_clk(sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_time <= '0;
      sync_count <= '0;
    end else begin
      if (sync_event) begin
        sync_time <= time_count;
      end
      if (sync_clear) begin
        sync_count <= {31'd0, sync_event};
      end else begin
        sync_count <= sync_count + 1'b1;
      end
    end
  end

  // slot count
  assign slot_clear = register_write && register_offset == TREG_SLOT_COUNT[5:2];
  assign slot_load = slot_request || slot_clear;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_load),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_clear) begin
      slot_count <= {31'd0, slot_request};
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // revision, one cell a bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_cell #(
      .VALUE(ID_VALUE[bit_index])
    ) u_cell (
      .value(revision[bit_index])
    );
  end

  // top register read-back
  always_comb begin
    register_read_data = '0;
    case ({register_offset, 2'b00})
      TREG_ID[5:0]: register_read_data = {ID_VALUE[31:8], revision};
      TREG_CONFIG[5:0]: register_read_data = CONFIG_VALUE;
      TREG_CONTROL[5:0]: register_read_data = {30'd0, sync_falling, sync_enable};
      TREG_TIME[5:0]: register_read_data = time_count;
      TREG_SYNC_TIME[5:0]: register_read_data = sync_time;
      TREG_SYNC_COUNT[5:0]: register_read_data = sync_count;
      TREG_FAULT[5:0]: register_read_data = {24'd0, cl_fault};
      TREG_SLOT_COUNT[5:0]: register_read_data = slot_count;
      default: begin
        if ({register_offset, 2'b00} >= TREG_AXIS[5:0]) begin
          register_read_data = {17'd0, fill_count[register_offset[2:0]], 2'b00, latest_index[register_offset[2:0]]};
        end
      end
    endcase
  end

endmodule
