{
  "top": "dsl_master",
  "files": [
    "build/dsl_master_sync_falling/src/rtl/dsl_pkg.sv",
    "build/dsl_master_sync_falling/src/rtl/bridge_core.sv",
    "build/dsl_master_sync_falling/src/rtl/bridge_fabric.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_aligner.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_channel.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_counter.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_crc_byte.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_decoder.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_dpll.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_encoder.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_estimator.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_parser.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_queue.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_receiver.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_record_builder.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_registers.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_sequencer.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_setting.sv",
    "build/dsl_master_sync_falling/src/rtl/ch_transmitter.sv",
    "build/dsl_master_sync_falling/src/rtl/clock_gate.sv",
    "build/dsl_master_sync_falling/src/rtl/dsl_master.sv",
    "build/dsl_master_sync_falling/src/rtl/dsl_partition.sv",
    "build/dsl_master_sync_falling/src/rtl/part_register_bus.sv",
    "build/dsl_master_sync_falling/src/rtl/part_write_port.sv",
    "build/dsl_master_sync_falling/src/rtl/revision_cell.sv",
    "build/dsl_master_sync_falling/src/rtl/sram_bank.sv",
    "build/dsl_master_sync_falling/src/rtl/sync_cell.sv",
    "build/dsl_master_sync_falling/src/rtl/top_fanout.sv",
    "build/dsl_master_sync_falling/src/rtl/top_lookup.sv",
    "build/dsl_master_sync_falling/src/rtl/top_north.sv",
    "build/dsl_master_sync_falling/src/rtl/top_reset.sv",
    "build/dsl_master_sync_falling/src/rtl/xbar_bank.sv",
    "build/dsl_master_sync_falling/src/rtl/xbar_landing.sv",
    "build/dsl_master_sync_falling/src/rtl/xbar_lanes.sv",
    "build/dsl_master_sync_falling/src/rtl/xbar_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsl_master_tb",
    "files": [
      "build/dsl_master_sync_falling/src/tb/line_code.sv",
      "build/dsl_master_sync_falling/src/tb/dsl_master_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=ahb +seed=1",
      "+test=rx_errors +seed=1",
      "+test=baud +seed=1",
      "+test=stall +seed=1",
      "+test=bypass +seed=1",
      "+test=registers +seed=1",
      "+test=counters +seed=1",
      "+test=polarity +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dsl_master_sync_falling/src/tb/dsl_master_tb.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dsl_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsl_master.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cl_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
