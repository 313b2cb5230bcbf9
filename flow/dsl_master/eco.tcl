# repair on extracted wires
# fill comes out first so that new cells find room
remove_fillers
source $::env(FLOW_HOOKS)/routed_repair.tcl
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $reports/eco_antenna.rpt
