source flow/lib/load.tcl
source flow/lib/report.tcl

source flow/$level/floorplan.tcl

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
  make_tracks $layer
}
set_routing_layers -signal $signal_layers

source flow/$level/pins.tcl

# scan flops go in before the grid is built
source flow/lib/scan_swap.tcl

source flow/$level/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage floorplan
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
write_abstract_lef -bloat_occupied_layers $build/$level.lef
