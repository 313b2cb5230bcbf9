{
  "top": "dsl_master_x64",
  "files": [
    "rtl/dsl_pkg.sv",
    "rtl/bridge_core.sv",
    "rtl/bridge_fabric.sv",
    "rtl/ch_aligner.sv",
    "rtl/ch_channel.sv",
    "rtl/ch_counter.sv",
    "rtl/ch_crc_byte.sv",
    "rtl/ch_decoder.sv",
    "rtl/ch_dpll.sv",
    "rtl/ch_encoder.sv",
    "rtl/ch_estimator.sv",
    "rtl/ch_parser.sv",
    "rtl/ch_queue.sv",
    "rtl/ch_receiver.sv",
    "rtl/ch_record_builder.sv",
    "rtl/ch_registers.sv",
    "rtl/ch_sequencer.sv",
    "rtl/ch_setting.sv",
    "rtl/ch_transmitter.sv",
    "rtl/clock_gate.sv",
    "rtl/dsl_master.sv",
    "rtl/dsl_partition.sv",
    "rtl/part_register_bus.sv",
    "rtl/part_write_port.sv",
    "rtl/revision_cell.sv",
    "rtl/sram_pair.sv",
    "rtl/sync_cell.sv",
    "rtl/top_fanout.sv",
    "rtl/top_lookup.sv",
    "rtl/top_north.sv",
    "rtl/top_reset.sv",
    "rtl/xbar_landing.sv",
    "rtl/xbar_lanes.sv",
    "rtl/xbar_pair.sv",
    "rtl/xbar_select.sv"
  ],
  "inc": [],
  "defines": [
    "MEMORY_256X64"
  ],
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
      "tb/line_code.sv",
      "tb/dsl_master_tb.sv"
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
      "+test=stall+pair +seed=1",
      "+test=bypass +seed=1",
      "+test=registers +seed=1",
      "+test=counters+polarity +seed=1",
      "+test=limits +seed=1"
    ],
    "defines": [
      "MEMORY_256X64"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsl_master_tb.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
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
