# nets through the lanes' gaps and the spine beside each row of SRAMs, and along the landing and north
# strips where they pass each of them, from the global routes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
set rows {}
set partition_top 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      dict set rows [microns [$box yMin]] [microns [$box yMax]]
    }
    dsl_partition {
      set partition_top [expr {max($partition_top, [microns [$box yMax]])}]
    }
  }
}
set core_top [microns [[$block getCoreArea] yMax]]

# the gaps and the spine are the floorplan's soft blockages beside the SRAMs, west to east
set openings {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    dict set openings [microns [$box xMin]] [microns [$box xMax]]
  }
}
set spans {}
foreach name {"lane 0 gap" "lane 1 gap" spine "lane 2 gap" "lane 3 gap"} west [lsort -real [dict keys $openings]] {
  lappend spans $name $west [dict get $openings $west]
}

set cuts {}
set strips {}
set column_south [tcl::mathfunc::min {*}[dict keys $rows]]
set column_north [tcl::mathfunc::max {*}[dict values $rows]]
foreach {name west east} $spans {
  foreach south [lsort -real [dict keys $rows]] {
    set y [expr {($south + [dict get $rows $south]) / 2}]
    lappend cuts [list "$name at y [format %.0f $y]" $west $east $y]
  }
  set x [expr {($west + $east) / 2}]
  lappend strips [list "landing strip at the $name" $partition_top $column_south $x]
  lappend strips [list "north strip at the $name" $column_north $core_top $x]
}

source flow/lib/guide_counts.tcl
guide_counts $cuts $strips
set tracks_per_um [expr {(2.0 - [dict get $layer_adjustments Metal2] - [dict get $layer_adjustments Metal4]) / 0.48}]
set strip_tracks_per_um [expr {(2.0 - [dict get $layer_adjustments Metal3] - [dict get $layer_adjustments Metal5]) / 0.42}]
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
