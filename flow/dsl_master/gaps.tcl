# nets through the gaps beside the SRAMs and along the strips, counted from the global routes: a net
# crosses a gap where one of its Metal2 or Metal4 guides spans the gap's cut line inside it, and a strip
# where one of its Metal3 or Metal5 guides does
set block [ord::get_db_block]
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend srams $inst }
    dsl_partition { lappend partitions $inst }
  }
}
proc box_um {object} {
  set box [$object getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
set row_west [lindex [lsort -real [lmap inst $partitions {lindex [box_um $inst] 0}]] 0]
set row_east [lindex [lsort -real [lmap inst $partitions {lindex [box_um $inst] 2}]] end]

# cut lines: beside each column SRAM, between it and the partition row; in the north block, between
# the SRAMs of each row
set cuts {}
set rows {}
foreach inst $srams {
  lassign [box_um $inst] west south east north
  set y [expr {($south + $north) / 2}]
  if {$east <= $row_west} {
    lappend cuts [list "column west at y [format %.0f $y]" $east $row_west $y]
  } elseif {$west >= $row_east} {
    lappend cuts [list "column east at y [format %.0f $y]" $row_east $west $y]
  } else {
    dict lappend rows [format %.2f $y] [list $west $east]
  }
}
dict for {y spans} $rows {
  set spans [lsort -real -index 0 $spans]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 0]
    lappend cuts [list "block at x [format %.0f $west] y [format %.0f $y]" $west $east $y]
  }
}

# strips: the landing strip and the north strip where they pass the north block's west end and the
# spine, crossed on Metal3 and Metal5
set block_rows [lsort -real [dict keys $rows]]
set block_spans [lsort -real -index 0 [dict get $rows [lindex $block_rows 0]]]
set block_west [lindex $block_spans 0 0]
set landing_top [expr {[lindex $block_rows 0] - [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]] / 2}]
set strip_bottom [expr {[lindex $block_rows end] + [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]] / 2}]
set core [$block getCoreArea]
set landing_bottom [lindex [box_um [lindex $partitions 0]] 3]
set core_top [ord::dbu_to_microns [$core yMax]]
set spine_west [lindex [lsort -real [lmap span $block_spans {lindex $span 1}]] 1]
set strips {}
foreach x [list $block_west $spine_west] {
  lappend strips [list "landing strip at x [format %.0f $x]" $landing_bottom $landing_top $x]
  lappend strips [list "north strip at x [format %.0f $x]" $strip_bottom $core_top $x]
}

# capacity: Metal2 and Metal4 tracks in the gap, less the layer adjustments
set tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal2]) / 0.48 \
  + (1.0 - [dict get $layer_adjustments Metal4]) / 0.48}]
set strip_tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal3]) / 0.42 \
  + (1.0 - [dict get $layer_adjustments Metal5]) / 0.42}]
set dbu [$block getDbUnitsPerMicron]
set counts [lrepeat [llength $cuts] 0]
set strip_counts [lrepeat [llength $strips] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set crossed [lrepeat [llength $cuts] 0]
  set strip_crossed [lrepeat [llength $strips] 0]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] in {Metal3 Metal5}} {
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set west [expr {[$box xMin] / double($dbu)}]
      set east [expr {[$box xMax] / double($dbu)}]
      set index 0
      foreach strip $strips {
        lassign $strip name south north x
        if {$y > $south && $y < $north && $west < $x && $east > $x} {
          lset strip_crossed $index 1
        }
        incr index
      }
      continue
    }
    if {[[$guide getLayer] getName] ni {Metal2 Metal4}} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set south [expr {[$box yMin] / double($dbu)}]
    set north [expr {[$box yMax] / double($dbu)}]
    set index 0
    foreach cut $cuts {
      lassign $cut name west east y
      if {$x > $west && $x < $east && $south < $y && $north > $y} {
        lset crossed $index 1
      }
      incr index
    }
  }
  set counts [lmap count $counts add $crossed {expr {$count + $add}}]
  set strip_counts [lmap count $strip_counts add $strip_crossed {expr {$count + $add}}]
}
foreach cut $cuts count $counts {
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
