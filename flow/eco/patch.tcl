source flow/lib/load.tcl
source flow/lib/report.tcl
source $build/patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill comes out so that the new cells find sites, and goes back after them
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new cells and nets
set touched [dict create]
proc eco_net {kind name} {
  set net [$::block findNet $name]
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed design"
  }
  dict set ::touched [$net getName] 1
  return $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $pins {
    lassign $connection pin kind net_name
    [$inst findITerm $pin] connect [eco_net $kind $net_name]
  }
}

# endpoints move to their new cones; the nets that they leave are swept below
set left {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the routed design"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend left $old
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $kind $net_name]
}

# dead logic: a combinational cell none of whose outputs is read any more
proc is_read {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc drives_read_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [is_read $net]} {
      return 1
    }
  }
  return 0
}

set sequential {_(s?df|dl[hl]|s?lgcp|sighold)}
set removed {}
set pending [lmap net $left {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [is_read $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $sequential [$master getName]] || [drives_read_net $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input isInputSignal] && ![$input_net isSpecial]} {
        lappend pending [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# each new cell starts at the middle of the cells that drive its inputs and read its outputs, and new
# cells that connect only to new cells take their neighbours' places, so that all land beside the
# registers that they feed
set located [dict create]
for {set round 0} {$round < 20 && [dict size $located] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $located [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        # an input counts its driver, and an output its loads, but not the other loads of a net
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        if {[lsearch -exact $added $neighbour] < 0 || [dict exists $located [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
if {[dict size $located] < [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $located]}] new cells have no placed neighbour"
}

# Only new cells may move or change: every released cell is locked for legalisation and given back
# its status after it, and released cells and untouched nets are dont-touch for repair, which may size
# the new cells and buffer the nets that the change touches.
proc legalise_new_cells {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement
}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
legalise_new_cells

set untouched {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
foreach inst $untouched {
  $inst setDoNotTouch 0
}
foreach net $untouched_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    dict set new_cells [$inst getName] 1
    lappend added $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
legalise_new_cells

filler_placement $fill_cells
global_connect
check_placement

# every net whose pins changed is routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# repair may have taken out some of the cells that it added
set added {}
foreach name [lsort [dict keys $new_cells]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}

set out [open $reports/eco_changes.txt w]
puts $out "added cells [llength $added]"
puts $out "removed cells [llength $removed]"
puts $out "rerouted nets [dict size $touched]"
foreach name [lsort [lmap inst $added {$inst getName}]] {
  puts $out "added $name"
}
foreach name [lsort $removed] {
  puts $out "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "rerouted $name"
}
close $out
puts "flow: eco added [llength $added] removed [llength $removed] nets rerouted [dict size $touched]"

estimate_parasitics -global_routing
report_stage eco_patch
write_db $build/1_patch.odb
