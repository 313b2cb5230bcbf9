// the 256x64 derivative is built with MEMORY_256X64 defined
`ifdef MEMORY_256X64
module dsl_master_x64
`else
module dsl_master
`endif
  import dsl_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          rst_fabric_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  input  logic          cl_req_valid,
  output logic          cl_req_ready,
  input  logic [2:0]    cl_req_axis,
  input  logic [5:0]    cl_req_age,
  output logic          cl_rsp_valid,
  output logic [127:0]  cl_rsp_data,
  output logic [7:0]    cl_fault,

  input  logic          sync_strobe,

  input  logic          ahb_hsel,
  input  logic [14:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic [7:0]    enc_rx,
  output logic [7:0]    enc_tx,
  output logic [7:0]    enc_tx_en
);

  // the landing buffers' overflow checks take the core reset as their disable
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fabric_reset_n;
  logic core_reset_to_fabric_n;
  logic fabric_reset_to_core_n;

  logic [PARTITIONS-1:0] wr_valid;
  logic [PARTITIONS-1:0] wr_ready;
  logic [PARTITIONS-1:0][7:0] wr_addr;
  logic [PARTITIONS-1:0][3:0] wr_mask;
  logic [PARTITIONS-1:0][127:0] wr_data;
  logic [PARTITIONS-1:0] reg_sel;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [PARTITIONS-1:0][31:0] reg_rdata;
  logic tb_sync;
  logic [31:0] tb_time;
  logic [PARTITIONS-1:0][CHANNELS-1:0] partition_fault;
  logic [PARTITIONS-1:0][CHANNELS-1:0] partition_enc_rx;
  logic [PARTITIONS-1:0][CHANNELS-1:0] partition_enc_tx;
  logic [PARTITIONS-1:0][CHANNELS-1:0] partition_enc_tx_en;

  logic [PARTITIONS-1:0] head_valid;
  logic [PARTITIONS-1:0][7:0] head_addr;
  logic [PARTITIONS-1:0][3:0] head_mask;
  logic [PARTITIONS-1:0][127:0] head_data;
  logic [PARTITIONS-1:0] pop;

  logic slot_request;
  logic update_valid;
  logic [2:0] update_axis;
  logic [5:0] update_index;
  logic lookup_valid;
  logic [1:0] lookup_latest;
  logic [1:0] lookup_age;
  logic read_valid;
  logic read_zero;
  logic [1:0] read_quad;
  logic [7:0] read_row;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0] bridge_enable;
  logic [7:0] write_row;
  logic [127:0] write_data;
  logic [BANKS-1:0][31:0] bank_data;

  logic request;
  logic [14:0] held_addr;
  logic held_write;
  logic [1:0] held_size;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic [31:0] result;
  logic memory_valid;
  logic [3:0] memory_bank;
  logic [7:0] memory_row;
  logic memory_write;
  logic [31:0] memory_data;
  logic [31:0] memory_mask;
  logic memory_grant;
  logic memory_reading;
  logic [31:0] memory_read_data;

  logic channel_request;
  logic [1:0] channel_partition;
  logic channel_write;
  logic [7:0] channel_addr;
  logic [31:0] channel_wdata;
  logic channel_reading;
  logic [31:0] channel_read_data;
  logic [7:0] fault;
  logic sync_pulse;
  logic [31:0] sync_time;

  // resets
  top_reset u_reset_core (
    .clk(clk_core),
    .port_reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n),
    .reset_to_other_n(core_reset_to_fabric_n)
  );

  top_reset u_reset_fabric (
    .clk(clk_fabric),
    .port_reset_n(rst_fabric_n),
    .test_mode(test_mode),
    .reset_n(fabric_reset_n),
    .reset_to_other_n(fabric_reset_to_core_n)
  );

  // north strip
  top_north u_north (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fabric_reset_n(fabric_reset_to_core_n),
    .cl_req_valid(cl_req_valid),
    .cl_req_ready(cl_req_ready),
    .cl_req_axis(cl_req_axis),
    .cl_req_age(cl_req_age),
    .cl_fault(cl_fault),
    .sync_strobe(sync_strobe),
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
    .channel_request(channel_request),
    .channel_partition(channel_partition),
    .channel_write(channel_write),
    .channel_addr(channel_addr),
    .channel_wdata(channel_wdata),
    .channel_reading(channel_reading),
    .channel_read_data(channel_read_data),
    .fault(fault),
    .sync_pulse(sync_pulse),
    .sync_time(sync_time)
  );

  bridge_fabric u_bridge_fabric (
    .clk(clk_fabric),
    .rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_reset_n(core_reset_to_fabric_n),
    .request(request),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_size(held_size),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .result(result)
  );

  // memory band
  // a 256x64 macro holds lanes 0 and 1, or 2 and 3, of one quad
`ifdef MEMORY_256X64
  xbar_pair u_pair0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[1:0]),
    .read_row(read_row),
    .write_enable(write_enable[1:0]),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .bridge_enable(bridge_enable[1:0]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[1:0])
  );

  xbar_pair u_pair1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[3:2]),
    .read_row(read_row),
    .write_enable(write_enable[3:2]),
    .write_row(write_row),
    .write_data(write_data[127:64]),
    .bridge_enable(bridge_enable[3:2]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[3:2])
  );

  xbar_pair u_pair2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[5:4]),
    .read_row(read_row),
    .write_enable(write_enable[5:4]),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .bridge_enable(bridge_enable[5:4]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[5:4])
  );

  xbar_pair u_pair3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[7:6]),
    .read_row(read_row),
    .write_enable(write_enable[7:6]),
    .write_row(write_row),
    .write_data(write_data[127:64]),
    .bridge_enable(bridge_enable[7:6]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[7:6])
  );

  xbar_pair u_pair4 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[9:8]),
    .read_row(read_row),
    .write_enable(write_enable[9:8]),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .bridge_enable(bridge_enable[9:8]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[9:8])
  );

  xbar_pair u_pair5 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[11:10]),
    .read_row(read_row),
    .write_enable(write_enable[11:10]),
    .write_row(write_row),
    .write_data(write_data[127:64]),
    .bridge_enable(bridge_enable[11:10]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[11:10])
  );

  xbar_pair u_pair6 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[13:12]),
    .read_row(read_row),
    .write_enable(write_enable[13:12]),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .bridge_enable(bridge_enable[13:12]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[13:12])
  );

  xbar_pair u_pair7 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[15:14]),
    .read_row(read_row),
    .write_enable(write_enable[15:14]),
    .write_row(write_row),
    .write_data(write_data[127:64]),
    .bridge_enable(bridge_enable[15:14]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[15:14])
  );
`else
  xbar_bank u_bank0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[0]),
    .read_row(read_row),
    .write_enable(write_enable[0]),
    .write_row(write_row),
    .write_data(write_data[31:0]),
    .bridge_enable(bridge_enable[0]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[0])
  );

  xbar_bank u_bank1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[1]),
    .read_row(read_row),
    .write_enable(write_enable[1]),
    .write_row(write_row),
    .write_data(write_data[63:32]),
    .bridge_enable(bridge_enable[1]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[1])
  );

  xbar_bank u_bank2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[2]),
    .read_row(read_row),
    .write_enable(write_enable[2]),
    .write_row(write_row),
    .write_data(write_data[95:64]),
    .bridge_enable(bridge_enable[2]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[2])
  );

  xbar_bank u_bank3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[3]),
    .read_row(read_row),
    .write_enable(write_enable[3]),
    .write_row(write_row),
    .write_data(write_data[127:96]),
    .bridge_enable(bridge_enable[3]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[3])
  );

  xbar_bank u_bank4 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[4]),
    .read_row(read_row),
    .write_enable(write_enable[4]),
    .write_row(write_row),
    .write_data(write_data[31:0]),
    .bridge_enable(bridge_enable[4]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[4])
  );

  xbar_bank u_bank5 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[5]),
    .read_row(read_row),
    .write_enable(write_enable[5]),
    .write_row(write_row),
    .write_data(write_data[63:32]),
    .bridge_enable(bridge_enable[5]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[5])
  );

  xbar_bank u_bank6 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[6]),
    .read_row(read_row),
    .write_enable(write_enable[6]),
    .write_row(write_row),
    .write_data(write_data[95:64]),
    .bridge_enable(bridge_enable[6]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[6])
  );

  xbar_bank u_bank7 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[7]),
    .read_row(read_row),
    .write_enable(write_enable[7]),
    .write_row(write_row),
    .write_data(write_data[127:96]),
    .bridge_enable(bridge_enable[7]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[7])
  );

  xbar_bank u_bank8 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[8]),
    .read_row(read_row),
    .write_enable(write_enable[8]),
    .write_row(write_row),
    .write_data(write_data[31:0]),
    .bridge_enable(bridge_enable[8]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[8])
  );

  xbar_bank u_bank9 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[9]),
    .read_row(read_row),
    .write_enable(write_enable[9]),
    .write_row(write_row),
    .write_data(write_data[63:32]),
    .bridge_enable(bridge_enable[9]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[9])
  );

  xbar_bank u_bank10 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[10]),
    .read_row(read_row),
    .write_enable(write_enable[10]),
    .write_row(write_row),
    .write_data(write_data[95:64]),
    .bridge_enable(bridge_enable[10]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[10])
  );

  xbar_bank u_bank11 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[11]),
    .read_row(read_row),
    .write_enable(write_enable[11]),
    .write_row(write_row),
    .write_data(write_data[127:96]),
    .bridge_enable(bridge_enable[11]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[11])
  );

  xbar_bank u_bank12 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[12]),
    .read_row(read_row),
    .write_enable(write_enable[12]),
    .write_row(write_row),
    .write_data(write_data[31:0]),
    .bridge_enable(bridge_enable[12]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[12])
  );

  xbar_bank u_bank13 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[13]),
    .read_row(read_row),
    .write_enable(write_enable[13]),
    .write_row(write_row),
    .write_data(write_data[63:32]),
    .bridge_enable(bridge_enable[13]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[13])
  );

  xbar_bank u_bank14 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[14]),
    .read_row(read_row),
    .write_enable(write_enable[14]),
    .write_row(write_row),
    .write_data(write_data[95:64]),
    .bridge_enable(bridge_enable[14]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[14])
  );

  xbar_bank u_bank15 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable[15]),
    .read_row(read_row),
    .write_enable(write_enable[15]),
    .write_row(write_row),
    .write_data(write_data[127:96]),
    .bridge_enable(bridge_enable[15]),
    .bridge_write(memory_write),
    .bridge_row(memory_row),
    .bridge_data(memory_data),
    .bridge_mask(memory_mask),
    .read_data(bank_data[15])
  );
`endif

  xbar_lanes u_lanes (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_zero(read_zero),
    .read_quad(read_quad),
    .bank_data(bank_data),
    .bridge_bank(memory_bank),
    .bridge_reading(memory_reading),
    .bridge_data(memory_read_data),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_data(cl_rsp_data)
  );

  // landing strip
  xbar_select u_select (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_mask(head_mask),
    .head_data(head_data),
    .pop(pop),
    .lookup_valid(lookup_valid),
    .lookup_latest(lookup_latest),
    .lookup_age(lookup_age),
    .read_valid(read_valid),
    .read_zero(read_zero),
    .read_quad(read_quad),
    .bridge_valid(memory_valid),
    .bridge_bank(memory_bank),
    .bridge_grant(memory_grant),
    .read_enable(read_enable),
    .write_enable(write_enable),
    .bridge_enable(bridge_enable),
    .write_row(write_row),
    .write_data(write_data),
    .update_valid(update_valid),
    .update_axis(update_axis),
    .update_index(update_index),
    .slot_request(slot_request)
  );

  xbar_landing u_landing0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid[0]),
    .wr_ready(wr_ready[0]),
    .wr_addr(wr_addr[0]),
    .wr_mask(wr_mask[0]),
    .wr_data(wr_data[0]),
    .pop(pop[0]),
    .head_valid(head_valid[0]),
    .head_addr(head_addr[0]),
    .head_mask(head_mask[0]),
    .head_data(head_data[0])
  );

  xbar_landing u_landing1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid[1]),
    .wr_ready(wr_ready[1]),
    .wr_addr(wr_addr[1]),
    .wr_mask(wr_mask[1]),
    .wr_data(wr_data[1]),
    .pop(pop[1]),
    .head_valid(head_valid[1]),
    .head_addr(head_addr[1]),
    .head_mask(head_mask[1]),
    .head_data(head_data[1])
  );

  xbar_landing u_landing2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid[2]),
    .wr_ready(wr_ready[2]),
    .wr_addr(wr_addr[2]),
    .wr_mask(wr_mask[2]),
    .wr_data(wr_data[2]),
    .pop(pop[2]),
    .head_valid(head_valid[2]),
    .head_addr(head_addr[2]),
    .head_mask(head_mask[2]),
    .head_data(head_data[2])
  );

  xbar_landing u_landing3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid[3]),
    .wr_ready(wr_ready[3]),
    .wr_addr(wr_addr[3]),
    .wr_mask(wr_mask[3]),
    .wr_data(wr_data[3]),
    .pop(pop[3]),
    .head_valid(head_valid[3]),
    .head_addr(head_addr[3]),
    .head_mask(head_mask[3]),
    .head_data(head_data[3])
  );

  top_fanout u_fanout (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .channel_request(channel_request),
    .channel_partition(channel_partition),
    .channel_write(channel_write),
    .channel_addr(channel_addr),
    .channel_wdata(channel_wdata),
    .channel_reading(channel_reading),
    .channel_read_data(channel_read_data),
    .reg_sel(reg_sel),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .sync_pulse(sync_pulse),
    .sync_time(sync_time),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .partition_fault(partition_fault),
    .fault(fault)
  );

  // partition row
  dsl_partition u_partition0 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .enc_rx(partition_enc_rx[0]),
    .enc_tx(partition_enc_tx[0]),
    .enc_tx_en(partition_enc_tx_en[0]),
    .wr_valid(wr_valid[0]),
    .wr_ready(wr_ready[0]),
    .wr_addr(wr_addr[0]),
    .wr_mask(wr_mask[0]),
    .wr_data(wr_data[0]),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .reg_sel(reg_sel[0]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[0]),
    .fault(partition_fault[0])
  );

  dsl_partition u_partition1 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .enc_rx(partition_enc_rx[1]),
    .enc_tx(partition_enc_tx[1]),
    .enc_tx_en(partition_enc_tx_en[1]),
    .wr_valid(wr_valid[1]),
    .wr_ready(wr_ready[1]),
    .wr_addr(wr_addr[1]),
    .wr_mask(wr_mask[1]),
    .wr_data(wr_data[1]),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .reg_sel(reg_sel[1]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[1]),
    .fault(partition_fault[1])
  );

  dsl_partition u_partition2 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .enc_rx(partition_enc_rx[2]),
    .enc_tx(partition_enc_tx[2]),
    .enc_tx_en(partition_enc_tx_en[2]),
    .wr_valid(wr_valid[2]),
    .wr_ready(wr_ready[2]),
    .wr_addr(wr_addr[2]),
    .wr_mask(wr_mask[2]),
    .wr_data(wr_data[2]),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .reg_sel(reg_sel[2]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[2]),
    .fault(partition_fault[2])
  );

  dsl_partition u_partition3 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .enc_rx(partition_enc_rx[3]),
    .enc_tx(partition_enc_tx[3]),
    .enc_tx_en(partition_enc_tx_en[3]),
    .wr_valid(wr_valid[3]),
    .wr_ready(wr_ready[3]),
    .wr_addr(wr_addr[3]),
    .wr_mask(wr_mask[3]),
    .wr_data(wr_data[3]),
    .tb_sync(tb_sync),
    .tb_time(tb_time),
    .reg_sel(reg_sel[3]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[3]),
    .fault(partition_fault[3])
  );

  // encoder lines, axis a on channel a mod CHANNELS of partition a / CHANNELS
  for (genvar a = 0; a < AXES; a++) begin : g_axis
    if (a < AXES_PRESENT) begin : g_present
      assign partition_enc_rx[a / CHANNELS][a % CHANNELS] = enc_rx[a];
      assign enc_tx[a] = partition_enc_tx[a / CHANNELS][a % CHANNELS];
      assign enc_tx_en[a] = partition_enc_tx_en[a / CHANNELS][a % CHANNELS];
    end else begin : g_absent
      assign enc_tx[a] = 1'b1;
      assign enc_tx_en[a] = 1'b0;
    end
  end

  // the top's own chains are stitched in the layout
  assign scan_out[3:0] = '0;

endmodule
