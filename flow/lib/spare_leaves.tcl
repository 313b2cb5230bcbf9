# spare leaves
# A spare flop's clock pin waits on a tie. A change joins it by metal to an ungated leaf of its group's
# clock, which must then stay within the Liberty's fanout limit of 8 with both flops of the group. Each
# group therefore gets a leaf of its own whose loads are registers alone, so that it arrives with them,
# and which holds at most 6 loads. The tree stage makes that room once the tree stands, and the list
# goes to reports/spare_leaves.txt with each leaf's distance and slow-corner arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_loads 6
set fanout_limit 8
# a register moved off a full leaf goes to a leaf with room within this distance, else to a copy of
# its own leaf's buffer
set move_reach 40.0
# a group whose nearest register leaf lies farther than this gets a leaf of its own
set own_leaf_reach 60.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_repeater {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ungated leaves of a clock whose loads are registers alone, reached from its port through buffers;
# a leaf that also feeds clock gates or macros runs ahead of the registers
proc register_leaves {clock} {
  set leaves {}
  set nets [list [[$::block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set others 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr others
        set output [[net_driver_of_inst $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# groups, with their clock and the centre of their flops
proc spare_groups {} {
  set flops {}
  foreach inst [$::block getInsts] {
    set property [odb::dbStringProperty_find $inst spare_clock]
    if {$property ne "NULL" && [regexp {^spare_([^_]+)_\d+$} [$inst getName] -> group]} {
      dict lappend flops $group [list $inst [$property getValue]]
    }
  }
  set groups {}
  foreach group [lsort -dictionary [dict keys $flops]] {
    set members [dict get $flops $group]
    set x 0
    set y 0
    foreach entry $members {
      lassign [inst_centre [lindex $entry 0]] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    dict set groups $group [list [lindex $members 0 1] [expr {$x / [llength $members]}] \
      [expr {$y / [llength $members]}] [llength $members]]
  }
  return $groups
}

# room_plan returns how a leaf can take a group's flops: the registers farthest from the group go to a
# neighbouring register leaf with room, or else to a copy of the leaf's buffer beside it, driven from
# the same net, where that net has room for it; no plan is an empty list
proc room_plan {net place flops clock taken} {
  set extra [expr {[llength [net_loads $net]] + $flops - $::fanout_limit}]
  if {$extra <= 0} {
    return [list keep]
  }
  set ranked [lmap iterm [net_loads $net] {
    list [distance [inst_centre [$iterm getInst]] $place] $iterm
  }]
  set room {}
  set moves {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$extra - 1}]] {
    set iterm [lindex $entry 1]
    set target {}
    foreach other [register_leaves $clock] {
      if {$other eq $net || [$other getName] in $taken} {
        continue
      }
      set free [expr {[dict exists $room $other] ? [dict get $room $other] \
        : $::fanout_limit - [llength [net_loads $other]]}]
      set driver [net_driver $other]
      if {$free > 0 && [distance [inst_centre [$driver getInst]] [inst_centre [$iterm getInst]]] <= $::move_reach * $::dbu} {
        set target $other
        dict set room $other [expr {$free - 1}]
        break
      }
    }
    if {$target eq ""} {
      break
    }
    lappend moves [list $iterm $target]
  }
  if {[llength $moves] == $extra} {
    return [list move $moves]
  }
  set input [[[net_driver $net] getInst] findITerm A]
  if {[llength [net_loads [$input getNet]]] < $::fanout_limit} {
    return [list copy [lmap entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$extra - 1}]] {
      lindex $entry 1
    }]]
  }
  return {}
}

# own_leaf puts a leaf buffer with no loads at the group, driven from the net with room that is
# nearest the group among those that drive register leaves, so that it arrives with them
proc own_leaf {group clock place} {
  set best {}
  foreach net [register_leaves $clock] {
    set leaf [[net_driver $net] getInst]
    set parent [[$leaf findITerm A] getNet]
    if {[llength [net_loads $parent]] >= $::fanout_limit} {
      continue
    }
    foreach iterm [$parent getITerms] {
      set length [distance [inst_centre [$iterm getInst]] $place]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $parent [$leaf getMaster]]
      }
    }
  }
  if {$best eq ""} {
    error "spare leaves: no net of $clock with room drives register leaves, for group $group"
  }
  lassign $best length parent master
  set buffer [odb::dbInst_create $::block $master clkleaf_spare_$group]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $::block clknet_spare_$group]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  return $net
}

# keep_spare_leaves gives each group the nearest register leaf that no other group has and that can be
# given room for its flops, and records it on the flops
proc keep_spare_leaves {} {
  set ::kept_leaf_cells {}
  set taken {}
  set moved 0
  set copies 0
  set owned 0
  dict for {group entry} [spare_groups] {
    lassign $entry clock x y flops
    set place [list $x $y]
    set ranked {}
    foreach net [register_leaves $clock] {
      if {[$net getName] in $taken} {
        continue
      }
      set nearest [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
        distance [inst_centre [$iterm getInst]] $place
      }]]
      lappend ranked [list $nearest $net]
    }
    set chosen NULL
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry length net
      if {$length > $::own_leaf_reach * $::dbu} {
        break
      }
      set plan [room_plan $net $place $flops $clock $taken]
      if {[llength $plan]} {
        set chosen $net
        break
      }
    }
    if {$chosen eq "NULL"} {
      set chosen [own_leaf $group $clock $place]
      set plan [list keep]
      incr owned
    }
    lappend taken [$chosen getName]
    switch [lindex $plan 0] {
      move {
        foreach move [lindex $plan 1] {
          lassign $move iterm target
          $iterm disconnect
          $iterm connect $target
          incr moved
        }
      }
      copy {
        set leaf [[net_driver $chosen] getInst]
        set copy [odb::dbInst_create $::block [$leaf getMaster] [$leaf getName]_spare_$group]
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        set copy_net [odb::dbNet_create $::block [$chosen getName]_spare_$group]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        $copy setLocation {*}[$leaf getLocation]
        $copy setPlacementStatus PLACED
        lappend taken [$copy_net getName]
        foreach iterm [lindex $plan 1] {
          $iterm disconnect
          $iterm connect $copy_net
          incr moved
        }
        incr copies
      }
    }
    foreach inst [$::block getInsts] {
      if {[regexp "^spare_${group}_\\d+\$" [$inst getName]] && [odb::dbStringProperty_find $inst spare_clock] ne "NULL"} {
        odb::dbStringProperty_create $inst spare_leaf [$chosen getName]
      }
    }

    # Timing repair moved a kept leaf's register 70 um from its group, so the leaf's buffer and
    # registers stay where the tree put them.
    foreach iterm [$chosen getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend ::kept_leaf_cells $inst
      }
    }
  }
  puts "flow: spare leaves kept, $moved registers moved, $copies leaf buffers copied, $owned leaves of their own"
}

proc clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

# report_spare_leaves lists each group's leaf, as the tree stage kept it on the group's flops
proc report_spare_leaves {} {
  set means {}
  set lines {}
  set worst 0.0
  dict for {group entry} [spare_groups] {
    lassign $entry clock x y flops
    set flop [$::block findInst spare_${group}_[spare_flop_index $group]]
    set property [odb::dbStringProperty_find $flop spare_leaf]
    set net [expr {$property eq "NULL" ? "NULL" : [$::block findNet [$property getValue]]}]
    if {$net eq "NULL"} {
      error "spare leaves: group $group has no kept leaf"
    }
    set loads [llength [net_loads $net]]
    if {$loads + $flops > $::fanout_limit} {
      error "spare leaves: group $group's leaf [$net getName] has $loads loads"
    }
    set length {}
    foreach iterm [$net getITerms] {
      lappend length [distance [inst_centre [$iterm getInst]] [list $x $y]]
    }
    set length [expr {double([tcl::mathfunc::min {*}$length]) / $::dbu}]
    if {![dict exists $means $clock]} {
      dict set means $clock [clock_register_mean $clock]
    }
    set driver [net_driver $net]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set worst [expr {max($worst, $length)}]
    lappend lines [format "%-10s %-10s %-40s %d %8.1f %7.3f %7.3f" $group $clock [$net getName] $loads $length \
      $arrival [dict get $means $clock]]
  }
  set file [open $::reports/spare_leaves.txt w]
  puts $file "# group clock leaf loads distance_um arrival_ns register_mean_ns (slow corner, $::stage)"
  puts $file [join $lines \n]
  close $file
  puts [format "flow: spare leaves for %d groups, farthest %.1f um" [llength $lines] $worst]
}

# index of a group's first flop
proc spare_flop_index {group} {
  foreach inst [$::block getInsts] {
    if {[regexp "^spare_${group}_(\\d+)\$" [$inst getName] -> index] \
        && [odb::dbStringProperty_find $inst spare_clock] ne "NULL"} {
      return $index
    }
  }
}
