source flow/dsl_master/spare_groups.tcl

# pair channels
# one group in each pair channel of every bank column, at the middle of its SRAMs' width
set column_srams {}
foreach box $sram_boxes {
  dict lappend column_srams [lindex $box 0] $box
}
set lane 0
foreach column_x [lsort -real [dict keys $column_srams]] {
  set srams [lsort -real -index 1 [dict get $column_srams $column_x]]
  foreach pair {a b} lower {0 2} {
    lassign [lindex $srams $lower] west south east north
    set upper_south [lindex $srams [expr {$lower + 1}] 1]
    lappend spare_groups pair$lane$pair [list [expr {($west + $east) / 2}] [expr {($north + $upper_south) / 2}]] \
      clk_core 1
  }
  incr lane
}
