source flow/lib/load.tcl
source flow/lib/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/$level/spares.tcl

# A metal-only change joins spare cells to the routed logic and moves revision wires. No cell is
# added, removed, moved or resized. The touched nets keep their wires: the route stage's router cuts
# the branches that led to a pin that left and draws the new ones.
set touched [dict create]
set used {}
set changes {}
set cleared_nets [dict create]
set net_layers [dict create]

proc micron {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_used {inst} {
  expr {[lsearch -exact -index 0 $::used $inst] >= 0}
}

proc spare_group {inst} {
  lindex [split [$inst getName] _] 1
}

proc mark {net kind} {
  set name [$net getName]
  if {$kind eq "lose" || ![dict exists $::touched $name]} {
    dict set ::touched $name $kind
  }
}

proc clear_dont_touch {net} {
  if {[$net isDoNotTouch]} {
    dict set ::cleared_nets [$net getName] 1
    $net setDoNotTouch 0
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name is in the design already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name new
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: [$inst getName]/$pin is still on [[$iterm getNet] getName]"
  }
  clear_dont_touch $net
  $iterm connect $net
  mark $net gain
  lappend ::changes "join [plain_name [$inst getName]] $pin [plain_name [$net getName]]"
}

proc leave_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  clear_dont_touch $net
  $iterm disconnect
  mark $net lose
  lappend ::changes "leave [plain_name [$inst getName]] $pin [plain_name [$net getName]]"
}

proc move_pin {inst pin net} {
  leave_pin $inst $pin
  join_pin $inst $pin $net
}

# The base's router may run Metal2 over a pin that had no net, and a change's wire then finds no
# way into that pin. blocked_spares lists, once, the spare cells with a pin in none of whose shapes
# a via can stand 0.36 um (Metal2 spacing and half a via's pad) clear of the Metal2, or a via on
# Metal2, of a net other than the cell's own ties.
proc blocked_spares {} {
  if {[info exists ::blocked]} {
    return $::blocked
  }
  set clearance [expr {round(0.36 * $::dbu)}]
  set bucket [expr {10 * $::dbu}]
  set boxes [dict create]
  set shape_count [dict create]
  set extents [dict create]
  foreach inst [$::block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set own_nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set index 0
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        set entry [list $inst $iterm $index $own_nets [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        dict set extents $iterm,$index [list [$rect xMin] [$rect xMax]]
        for {set x [expr {[$rect xMin] / $bucket}]} {$x <= [$rect xMax] / $bucket} {incr x} {
          for {set y [expr {[$rect yMin] / $bucket}]} {$y <= [$rect yMax] / $bucket} {incr y} {
            dict lappend boxes $x,$y $entry
          }
        }
        incr index
      }
      dict set shape_count $iterm $index
    }
  }
  set covered [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"Metal2" ni $layers} {
        continue
      }
      for {set x [expr {[$shape xMin] / $bucket}]} {$x <= [$shape xMax] / $bucket} {incr x} {
        for {set y [expr {[$shape yMin] / $bucket}]} {$y <= [$shape yMax] / $bucket} {incr y} {
          if {![dict exists $boxes $x,$y]} {
            continue
          }
          foreach entry [dict get $boxes $x,$y] {
            lassign $entry inst iterm index own_nets x_min y_min x_max y_max
            if {$net ni $own_nets && [$shape xMin] - $clearance < $x_max && [$shape xMax] + $clearance > $x_min \
                && [$shape yMin] - $clearance < $y_max && [$shape yMax] + $clearance > $y_min} {
              dict lappend covered $iterm,$index [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
            }
          }
        }
      }
    }
  }
  # a shape is open where some point along it lies outside every covered span
  set ::blocked [dict create]
  dict for {iterm count} $shape_count {
    set open 0
    for {set index 0} {$index < $count} {incr index} {
      set x [dict get $extents $iterm,$index]
      lassign $x from to
      if {[dict exists $covered $iterm,$index]} {
        foreach span [lsort -integer -index 0 [dict get $covered $iterm,$index]] {
          lassign $span low high
          if {$low > $from} {
            break
          }
          set from [expr {max($from, $high)}]
        }
      }
      if {$from <= $to} {
        set open 1
      }
    }
    if {!$open} {
      dict set ::blocked [$iterm getInst] 1
    }
  }
  puts "eco: [dict size $::blocked] spare cells have a pin that other wires close off"
  return $::blocked
}

# nearest_spare returns the free spare cell of a master nearest a point
proc nearest_spare {master point} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne $master || [is_used $inst] \
        || [dict exists [blocked_spares] $inst]} {
      continue
    }
    set cost [distance [centre $inst] $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  lindex $best 1
}

# take_spare frees a spare's inputs from their ties, all but its clock
proc take_spare {inst function {register ""}} {
  $inst setDoNotTouch 0
  lappend ::used [list $inst $function $register]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      leave_pin $inst [[$iterm getMTerm] getName]
    }
  }
  puts [format "eco: %s %s (%s) at %s %s for %s" [[$inst getMaster] getName] [$inst getName] [spare_group $inst] \
    {*}[lmap value [centre $inst] {micron $value}] $function]
  return $inst
}

source flow/eco/$::env(ECO_NAME).tcl

# every input of a used spare is joined, and no free spare's input was left open
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# dont_touch again on the tie and revision nets that still hold a spare or revision cell
dict for {name value} $cleared_nets {
  set net [$block findNet $name]
  set keep 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {([is_spare $inst] && ![is_used $inst]) || [string match $revision_cells [plain_name [$inst getName]]]} {
      set keep 1
    }
  }
  $net setDoNotTouch $keep
}

puts "eco: [dict size $touched] nets touched, [llength $used] spare cells used"

# records
set out [open $reports/touched_nets.txt w]
dict for {name kind} $touched {
  puts $out "[plain_name $name] $kind"
}
close $out

set out [open $reports/spares_used.csv w]
puts $out "instance,cell,group,function,register"
foreach entry $used {
  lassign $entry inst function register
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [spare_group $inst] $function $register] ,]
}
close $out

set out [open $reports/eco_changes.txt w]
puts $out [join $changes \n]
close $out

# the touched nets keep to the change's layers, where it gives them, and the revision bits to theirs
set out [open $reports/net_layers.txt w]
dict for {name kind} $touched {
  if {[dict exists $net_layers $name]} {
    puts $out "[plain_name $name] [dict get $net_layers $name]"
  } elseif {[info exists change_layers] && $kind ne "open"} {
    puts $out "[plain_name $name] $change_layers"
  }
}
close $out

set out [open $reports/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

write_db $build/1_edit.odb
write_def $build/1_edit.def
