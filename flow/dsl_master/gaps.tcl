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
  if {$x == $spine_west} {
    set spine_strip [llength $strips]
  }
  lappend strips [list "landing strip at x [format %.0f $x]" $landing_bottom $landing_top $x]
  lappend strips [list "north strip at x [format %.0f $x]" $strip_bottom $core_top $x]
}

# capacity: Metal2 and Metal4 tracks in the gap, less the layer adjustments
set tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal2]) / 0.48 \
  + (1.0 - [dict get $layer_adjustments Metal4]) / 0.48}]
set strip_tracks_per_um [expr {(1.0 - [dict get $layer_adjustments Metal3]) / 0.42 \
  + (1.0 - [dict get $layer_adjustments Metal5]) / 0.42}]
set dbu [$block getDbUnitsPerMicron]
source flow/lib/guide_counts.tcl
guide_counts $cuts $strips
set counts $cut_counts
set spine_nets [expr {[dict exists $strip_nets $spine_strip] ? [dict get $strip_nets $spine_strip] : {}}]
foreach cut $cuts count $counts {
  lassign $cut name west east y
  set capacity [expr {round(($east - $west) * $tracks_per_um)}]
  puts [format "flow: gap %s, %.2f um, %d nets on %d tracks (%.0f%%)" $name [expr {$east - $west}] \
    $count $capacity [expr {100.0 * $count / $capacity}]]
}
set grid_y [[$block getGCellGrid] getGridY]
set row_tracks [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu) * $strip_tracks_per_um}]
set index 0
foreach strip $strips count $strip_counts {
  lassign $strip name south north x
  set capacity [expr {round(($north - $south) * $strip_tracks_per_um)}]
  puts [format "flow: strip %s, %.2f um, %d nets on %d tracks (%.0f%%)" $name [expr {$north - $south}] \
    $count $capacity [expr {100.0 * $count / $capacity}]]

  # each layer's guides across the line, and the fullest row of global routing cells
  set layers {}
  foreach layer {Metal3 Metal5} {
    set used [expr {[dict exists $strip_layers "$index $layer"] ? [dict get $strip_layers "$index $layer"] : 0}]
    set tracks [expr {round(($north - $south) * (1.0 - [dict get $layer_adjustments $layer]) / 0.42)}]
    lappend layers [format "%s %d of %d (%.0f%%)" $layer $used $tracks [expr {100.0 * $used / $tracks}]]
  }
  set fullest_row 0
  set fullest_y 0
  dict for {key used} $strip_rows {
    lassign $key row y
    if {$row == $index && $used > $fullest_row} {
      set fullest_row $used
      set fullest_y $y
    }
  }
  puts [format "flow: strip %s, guides %s, fullest row %d of %.0f at y %.0f" $name [join $layers ", "] \
    $fullest_row $row_tracks $fullest_y]
  incr index
}

# landing strip at the spine, by what each net joins
# A net is grouped by the units of the registers, macros and ports that its logic joins, up to four
# gates deep with buffers passed through, and by the pins across the line from its driver, since
# those make it cross.
proc strip_unit {inst pin} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "dsl_partition"} {
    regexp {\d+} $name index
    return "partition$index [regsub {\[.*} $pin {}]"
  }
  if {![$master isBlock] && ![regexp {_df|_sdf|gcp_} [$master getName]]} {
    return ""
  }
  if {[regexp {^u_(landing|bank)(\d+)} $name -> unit index]} {
    return $unit$index
  }
  if {![regexp {^u_([a-z]+)} $name -> unit]} {
    return other
  }
  return $unit
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc pin_kind {name} {
  if {[regexp {^(SCD|SCE|scan_)} $name]} {
    return scan
  }
  if {[regexp {^(RESET_B|rst_)} $name]} {
    return reset
  }
  return function
}

proc port_position {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# units that a net's logic comes from (in) or goes to (out)
proc cone {net direction {depth 4}} {
  set key "$net $direction $depth"
  if {[dict exists $::cones $key]} {
    return [dict get $::cones $key]
  }
  set inward [expr {$direction eq "in"}]
  set units {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq ($inward ? "INPUT" : "OUTPUT")} {
      dict set units "port [regsub {\[.*} [$bterm getName] {}]" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$inward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set unit [strip_unit $inst $pin]
    if {$unit ne ""} {
      if {$inward || [pin_kind $pin] eq "function"} {
        dict set units $unit 1
      }
      continue
    }
    set step [expr {[is_buffer $inst] ? 0 : 1}]
    if {$depth < $step} {
      continue
    }
    foreach next [$inst getITerms] {
      if {($inward ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
        set units [dict merge $units [cone [$next getNet] $direction [expr {$depth - $step}]]]
      }
    }
  }
  dict set ::cones $key $units
  return $units
}

# the pins that a load reaches through buffers, as pairs of pin name and instance (or port)
proc buffered_pins {iterm} {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return [list [list [[$iterm getMTerm] getName] $inst]]
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins {*}[buffered_pins $load]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend pins [list [$bterm getName] port]
    }
  }
  return $pins
}

# the net at the head of a buffer tree
proc root_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [root_net [$input getNet]]
        }
      }
    }
  }
  return $net
}

proc has_unit {units pattern} {
  expr {[llength [lsearch -all -glob [dict keys $units] $pattern]] > 0}
}

set cones {}
set groups {}
set signals {}
set strip_x [lindex $strips $spine_strip 3]
foreach net $spine_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "gaps: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set x [ord::dbu_to_microns $x]
    if {[$iterm isOutputSignal]} {
      set driver $x
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [ord::dbu_to_microns [port_position $bterm]]
    }
  }
  if {$driver eq ""} {
    error "gaps: strip net [$net getName] has no driver"
  }

  # the pins across the line from the driver
  set across {}
  foreach load $loads {
    lassign $load x iterm
    if {($x < $strip_x) != ($driver < $strip_x)} {
      lappend across {*}[buffered_pins $iterm]
    }
  }
  set kinds {}
  set targets {}
  foreach pin $across {
    lassign $pin name inst
    dict set kinds [pin_kind $name] 1
    if {$inst eq "port" || [pin_kind $name] ne "function"} {
      continue
    }
    set unit [strip_unit $inst $name]
    if {$unit ne ""} {
      dict set targets $unit 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set targets [dict merge $targets [cone [$output getNet] out]]
      }
    }
  }
  set sources [cone $net in]
  set root [root_net $net]
  dict set signals $root 1
  set tie 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie 1
    }
  }

  if {[$net getSigType] eq "CLOCK"} {
    set group "clock tree"
  } elseif {$tie} {
    set group "tie-offs"
  } elseif {![llength $across]} {
    set group "both ends on one side"
  } elseif {![dict exists $kinds function] || [has_unit $sources "port scan*"]} {
    set group [expr {[dict exists $kinds scan] ? "scan" : "resets"}]
  } elseif {[has_unit $sources landing*]} {
    set group [expr {$driver < $strip_x ? "landing buffers to the write select, eastward" \
      : "landing buffers to the write select, westward"}]
  } elseif {[has_unit $sources partition*] && [has_unit $targets landing*]} {
    set group "write ports into their landing buffers"
  } elseif {[has_unit $sources "partition* fault"]} {
    set group "faults"
  } elseif {[has_unit $sources partition*]} {
    set group "register read data"
  } elseif {[dict keys $sources] eq "fanout" && [has_unit $targets "partition* tb_*"]} {
    set group "time base"
  } elseif {[dict keys $sources] eq "fanout" && [has_unit $targets partition*]} {
    set group "register bus to the partitions"
  } elseif {[has_unit $sources select] && [has_unit $targets bank*]} {
    set group "write select to the banks"
  } elseif {[has_unit $sources north] && ([has_unit $targets bank*] || [has_unit $targets fanout])} {
    set group "lookup and bridge to the banks and the register fan-out"
  } else {
    set group "control of the write select and the register fan-out"
  }
  dict incr groups $group
}
puts [format "flow: strip %s, %d nets from %d signals" [lindex $strips $spine_strip 0] [llength $spine_nets] \
  [dict size $signals]]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "flow: strip %s, %s, %d nets" [lindex $strips $spine_strip 0] $group $count]
}
