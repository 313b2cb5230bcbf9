set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)
source flow/$::env(LEVEL)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $build/scratch.def
set_routing_layers -signal $signal_layers

# the revision bits keep to their layers
set layers [open $reports/net_layers.txt]
foreach line [split [read $layers] \n] {
  if {[llength $line] == 2} {
    set_net_routing -layers [lindex $line 1] [lindex $line 0]
  }
}
close $layers

global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing \
  -output_drc $reports/eco_route_drc.rpt -verbose 1
write_def $build/scratch_routed.def
