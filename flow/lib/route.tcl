source flow/lib/load.tcl
source flow/lib/report.tcl

# fill goes in before the router, so that its wires see it
filler_placement $fill_cells
check_placement

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

annotate_extracted $build/5_route.spef
report_stage route
write_db $build/5_route.odb
