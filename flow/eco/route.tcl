source flow/lib/load.tcl
source flow/lib/report.tcl

# the router keeps the wires that are there and routes the nets that have none
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/eco_route_drc.rpt -verbose 1

source flow/eco/antennas.tcl

annotate_extracted $build/2_route.spef
report_stage eco_route
write_db $build/2_route.odb
