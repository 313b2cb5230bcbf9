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
# The last repair and the final reports read each corner's extraction as sign-off does. Single nets
# still read up to 5% light in capacitance, so slew and capacitance are repaired to 10% below their
# limits. Where a weak gate drives such a net at a slow slew the error grows: the register bus
# read-back's nand2_1 into 118 fF read 86 ps optimistic in setup (run timing-correlation-1). Setup is
# therefore repaired to 0.39 ns, for the base's 0.3 ns. The worst hold endpoints read at most 18 ps
# optimistic; inputs into the SRAMs need more hold margin than the cells' flops.
set slew_margin 10
set cap_margin 10
set setup_margin 0.39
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
