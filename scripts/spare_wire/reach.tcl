set out $::env(OUT)

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_north [[$block getDieArea] yMax]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc euclidean {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Macros block Metal1 to Metal4, and Metal5 runs east-west, so a wire crosses a macro only east-west and
# turns north or south beside it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
}
set die_west [expr {[[$block getDieArea] xMin] / $dbu}]
set die_east [expr {[[$block getDieArea] xMax] / $dbu}]

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# route_length gives the shortest such route between two points. Between the two, the span is cut into
# bands at the macros' edges, each band is crossed at a free x, and the route runs east-west between
# crossings. Only interval ends and the two points' x are candidates.
proc route_length {a b} {
  lassign $a x_start y_start
  lassign $b x_end y_end
  set low [expr {min($y_start, $y_end)}]
  set high [expr {max($y_start, $y_end)}]
  set edges [list $low $high]
  foreach macro $::macros {
    foreach y [list [lindex $macro 1] [lindex $macro 3]] {
      if {$y > $low && $y < $high} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -real -unique $edges]
  if {$y_start > $y_end} {
    set edges [lreverse $edges]
  }
  set costs [list [list $x_start 0.0]]
  foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
    set middle [expr {($from + $to) / 2}]
    set blocked {}
    foreach macro $::macros {
      lassign $macro west south east north
      if {$middle > $south && $middle < $north} {
        lappend blocked [list $west $east]
      }
    }
    set free {}
    set left $::die_west
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span west east
      if {$west > $left} {
        lappend free [list $left $west]
      }
      set left [expr {max($left, $east)}]
    }
    if {$left < $::die_east} {
      lappend free [list $left $::die_east]
    }
    set next {}
    foreach span $free {
      lassign $span left right
      foreach x [list $left $right [clamp $x_start $left $right] [clamp $x_end $left $right]] {
        set best inf
        foreach entry $costs {
          lassign $entry x_from cost
          set best [expr {min($best, $cost + abs($x - $x_from))}]
        }
        lappend next [list $x $best]
      }
    }
    if {$next eq ""} {
      error "reach: no free crossing between y $from and $to um"
    }
    set costs $next
  }
  set best inf
  foreach entry $costs {
    lassign $entry x cost
    set best [expr {min($best, $cost + abs($x_end - $x))}]
  }
  expr {$best + $high - $low}
}

# spare groups, by the names that the placement gives them
set buffers {}
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(tie)?\d+$} [$inst getName] -> group]} {
    continue
  }
  dict lappend members $group [centre $inst]
  if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
    dict lappend buffers $group [list [$inst getName] [centre $inst]]
  }
}
set north_groups [lsort [lsearch -all -inline [dict keys $members] north*]]
if {[llength $north_groups] == 0} {
  error "reach: no north spare group in $::env(DB)"
}
foreach group [dict keys $members] {
  if {![dict exists $buffers $group]} {
    error "reach: group $group has no sg13g2_buf_2"
  }
}

# port cells of the north edge
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMax] < $die_north || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    dict set port_cells [$inst getName] [list [$bterm getName] [[$inst getMaster] getName] [centre $inst]]
  }
}
if {[dict size $port_cells] == 0} {
  error "reach: no cell on a north port in $::env(DB)"
}

# wire from a group's nearer buffer to a cell
proc wire {group place} {
  set best {}
  foreach buffer [dict get $::buffers $group] {
    lassign $buffer name spot
    set length [route_length $spot $place]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $name]
    }
  }
  return $best
}

proc nearest {groups place} {
  set best {}
  foreach group $groups {
    lassign [wire $group $place] length buffer
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $group $buffer]
    }
  }
  return $best
}

set report [open $out/reach.txt w]
puts $report "north-edge port cells: [dict size $port_cells]"
puts $report "spare groups: [dict size $members], north: [join $north_groups {, }]"
puts $report ""
puts $report [format "%-8s %-22s %-26s %10s" group "farthest port cell" port "wire, um"]
foreach group $north_groups {
  set farthest {}
  dict for {name cell} $port_cells {
    set length [lindex [wire $group [lindex $cell 2]] 0]
    if {$farthest eq "" || $length > [lindex $farthest 0]} {
      set farthest [list $length $name]
    }
  }
  lassign $farthest length name
  puts $report [format "%-8s %-22s %-26s %10.1f" $group $name [lindex [dict get $port_cells $name] 0] $length]
}

# In each half of the edge, the port cell farthest from its nearest group, of every group and of the north
# groups. An input port's cell drives the wire to the group, an output port's cell loads it.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 / $dbu}]
set wires [open $out/wires.txt w]
puts $report ""
puts $report [format "%-5s %-13s %-12s %-16s %-8s %-18s %9s %9s" half "nearest of" "port cell" port group buffer \
  "wire, um" "direct"]
foreach half {west east} {
  foreach {label groups} [list all [dict keys $members] north $north_groups] {
    set worst {}
    dict for {name cell} $port_cells {
      set place [lindex $cell 2]
      if {($half eq "west") != ([lindex $place 0] < $middle)} {
        continue
      }
      set found [nearest $groups $place]
      if {$worst eq "" || [lindex $found 0] > [lindex $worst 0]} {
        set worst [concat $found [list $name]]
      }
    }
    lassign $worst length group buffer name
    lassign [dict get $port_cells $name] port master place
    set direct [euclidean [centre [$block findInst $buffer]] $place]
    puts $report [format "%-5s %-13s %-12s %-16s %-8s %-18s %9.1f %9.1f" $half "$label groups" $name $port $group \
      $buffer $length $direct]
    set port_net [[$block findBTerm $port] getNet]
    set direction [string tolower [[$block findBTerm $port] getIoType]]
    set pin ""
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net && [[$iterm getNet] getSigType] eq "SIGNAL"
          && [$iterm isInputSignal] == ($direction eq "output")} {
        set pin [[$iterm getMTerm] getName]
      }
    }
    if {$pin eq ""} {
      error "reach: no pin of $name to join toward $group"
    }
    puts $wires [list $half $label $group $name $port $direction [format %.1f $length] $master $pin]
  }
}
close $wires

# the port cell farthest from any spare cell, as the floorplan check measures its spare reach
set farthest {}
dict for {name cell} $port_cells {
  set closest {}
  dict for {group spots} $members {
    foreach spot $spots {
      set distance [euclidean $spot [lindex $cell 2]]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $group]
      }
    }
  }
  if {$farthest eq "" || [lindex $closest 0] > [lindex $farthest 0]} {
    set farthest [concat $closest [list $name]]
  }
}
puts $report ""
puts $report [format "farthest from any spare cell: %s, %.1f um direct from group %s" [lindex $farthest 2] \
  [lindex $farthest 0] [lindex $farthest 1]]

# the logic cell of the whole top farthest from the middle of its nearest group, fillers, taps, diodes
# and the tree's buffers aside
set group_centres {}
dict for {group spots} $members {
  set x 0.0
  set y 0.0
  foreach spot $spots {
    set x [expr {$x + [lindex $spot 0]}]
    set y [expr {$y + [lindex $spot 1]}]
  }
  dict set group_centres $group [list [expr {$x / [llength $spots]}] [expr {$y / [llength $spots]}]]
}
set farthest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match clk* [$inst getName]]
      || [regexp {fill|antenna|tie|decap} [$master getName]]} {
    continue
  }
  set place [centre $inst]
  set closest {}
  dict for {group spot} $group_centres {
    set distance [euclidean $spot $place]
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance $group]
    }
  }
  if {$farthest eq "" || [lindex $closest 0] > [lindex $farthest 0]} {
    set farthest [concat $closest [list [$inst getName] [$master getName]]]
  }
}
puts $report [format "farthest logic cell from a group: %s (%s), %.1f um direct from group %s" [lindex $farthest 2] \
  [lindex $farthest 3] [lindex $farthest 0] [lindex $farthest 1]]
close $report
