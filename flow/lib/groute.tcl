source flow/lib/load.tcl
source flow/lib/report.tcl

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_antennas
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage groute
write_db $build/4_groute.odb
