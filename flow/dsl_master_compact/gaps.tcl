# nets through the lanes' gaps and the spine beside each row of SRAMs, and along the landing and north
# strips where they pass each gap and the spine, from the global routes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    dict set columns [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    dict set rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsl_partition"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# the lanes' gaps, east of columns 0 and 1 and west of columns 2 and 3, and the spine between
set wests [lsort -real [dict keys $columns]]
set openings {}
foreach previous [lrange $wests 0 end-1] west [lrange $wests 1 end] {
  lappend openings [expr {$west - [dict get $columns $previous]}]
}
set gap [tcl::mathfunc::min {*}$openings]
set spans {}
for {set lane 0} {$lane < 4} {incr lane} {
  set west [lindex $wests $lane]
  if {$lane < 2} {
    set gap_west [dict get $columns $west]
  } else {
    set gap_west [expr {$west - $gap}]
  }
  lappend spans "lane $lane gap" $gap_west [expr {$gap_west + $gap}]
}
lappend spans spine [expr {[dict get $columns [lindex $wests 1]] + $gap}] [expr {[lindex $wests 2] - $gap}]

set cuts {}
foreach {name west east} $spans {
  foreach south [lsort -real [dict keys $rows]] {
    set y [expr {($south + [dict get $rows $south]) / 2}]
    lappend cuts [list "$name at y [format %.0f $y]" $west $east $y]
  }
}
set column_south [tcl::mathfunc::min {*}[dict keys $rows]]
set column_north [tcl::mathfunc::max {*}[dict values $rows]]
set strips {}
foreach {name west east} $spans {
  set x [expr {($west + $east) / 2}]
  lappend strips [list "landing strip at the $name" $partition_top $column_south $x]
  lappend strips [list "north strip at the $name" $column_north $core_top $x]
}

source flow/lib/guide_counts.tcl
guide_counts $cuts $strips
set tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal2]) / 0.48 \
  + (1.0 - [dict get $layer_adjustments Metal4]) / 0.48}]
set strip_tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal3]) / 0.42 \
  + (1.0 - [dict get $layer_adjustments Metal5]) / 0.42}]
foreach cut $cuts count $cut_counts {
  lassign $cut name west east y
  set capacity [expr {round(($east - $west) * $tracks_per_um)}]
  puts [format "flow: gap %s, %.2f um, %d nets on %d tracks (%.0f%%)" $name [expr {$east - $west}] \
    $count $capacity [expr {100.0 * $count / $capacity}]]
}
foreach strip $strips count $strip_counts {
  lassign $strip name south north x
  set capacity [expr {round(($north - $south) * $strip_tracks_per_um)}]
  puts [format "flow: strip %s, %.2f um, %d nets on %d tracks (%.0f%%)" $name [expr {$north - $south}] \
    $count $capacity [expr {100.0 * $count / $capacity}]]
}
