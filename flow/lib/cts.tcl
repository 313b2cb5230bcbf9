source flow/lib/load.tcl
source flow/lib/report.tcl

source flow/$level/clock.tcl
source flow/lib/spare_leaves.tcl
keep_spare_leaves
detailed_placement
foreach inst $kept_leaf_cells {
  $inst setPlacementStatus LOCKED
}
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
write_db $build/3_cts.odb
write_def $build/3_cts.def
