# scan
# test_mode is released so that the reset bypass it selects is repaired for shift; scan_en stays low,
# since the chains' SCD paths are timed and repaired either way
set flow_free_ports {test_mode}
set scan_chains 4

# chain 3 takes the clk_fabric flops so that no chain mixes clocks
proc scan_group {inst} {
  set clock_pin [get_pins [$inst getName]/CLK]
  if {"clk_fabric" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    return 3
  }
  return {0 1 2}
}

# placement
set place_density 0.60

# repair
# Sign-off times the slow corner with 1.12 times the extracted capacitance, which the flow's nominal
# extraction leaves out. A weak gate on a long wire gains most from it: the register bus read-back's
# a22oi_1, at 1.9 ns of slew into 150 fF, read 0.55 ns later in sign-off than in the flow (run
# dsl_master-5). Such nets are buffered to half the slew limit, and setup is repaired to a margin of
# 0.4 ns. Inputs into the SRAMs need more hold margin than the cells' flops.
set slew_margin 50
set setup_margin 0.4
set hold_margin 0.10

# antennas
set diode_blocks {dsl_partition}

# routing
set signal_layers Metal2-Metal5
# the top's cells are sparse and its buses long, so global routing keeps far more of every layer's
# tracks than in a partition
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05}
# reports
# the nets through the gaps beside the SRAMs against their tracks, and the read's stage paths and the
# north pins' wires
set stage_reports {
  place {flow/dsl_master/paths.tcl}
  groute {flow/dsl_master/gaps.tcl flow/dsl_master/paths.tcl}
  final {flow/dsl_master/paths.tcl}
}

# fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
