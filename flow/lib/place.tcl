source flow/lib/load.tcl
source flow/lib/report.tcl

global_placement -timing_driven -density $place_density
source flow/lib/scan_stitch.tcl
source flow/lib/spares.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
# Timing repair may move loads off a port's buffer onto the port itself, which sign-off's electrical
# check fails, so the nets between the ports and their buffers are kept.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets -of_objects $port]
}
repair_design -slew_margin $slew_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
write_db $build/2_place.odb
write_def $build/2_place.def
