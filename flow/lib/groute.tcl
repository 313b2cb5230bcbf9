source flow/lib/load.tcl
source flow/lib/report.tcl

# A parent reads this level through an abstract without antenna values, so its wires can charge the
# gates behind the inputs unseen. A level that is hardened puts a diode beside each input, and a
# level that holds hardened blocks puts them at the blocks' pins.
set diodes [expr {[info exists input_diodes] && $input_diodes}]
if {$diodes} {
  source flow/lib/input_diodes.tcl
}
if {[info exists diode_blocks]} {
  source flow/lib/block_diodes.tcl
  set diodes 1
}
if {$diodes} {
  detailed_placement
  global_connect
  check_placement
}

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_antennas
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage groute
write_db $build/4_groute.odb
