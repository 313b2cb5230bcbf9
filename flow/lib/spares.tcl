set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/$level/spares.tcl

# a group's cells, and the delay cells that groups by the SRAMs add
set spare_cells {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

# The kit's Liberty limits every output to a fanout of 8, ties too, so a group takes one tie for
# each eight inputs that it holds at a level.
set tie_fanout 8

# rows, and the boxes that spare cells keep out of: blockages, fixed cells (the port registers at
# the top) and regions of other groups
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keep_outs [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken {}
set kept {}

proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# find_slot returns the free place in the rows nearest a point for a run of cells of the given
# width, inside the region if one is given, else outside every region and blockage
proc find_slot {width x y region} {
  set region_name [expr {$region eq "NULL" ? "" : [$region getName]}]
  set nearest {}
  foreach row $::rows {
    lassign $row west south east north
    lappend nearest [list [expr {abs(($south + $north) / 2 - $y)}] $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $nearest] {
    lassign $entry distance_y row
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      break
    }
    lassign $row west south east north site orient
    set free [list [list $west $east]]
    if {$region_name ne ""} {
      set free {}
      foreach keep_out $::keep_outs {
        lassign $keep_out name box_west box_south box_east box_north
        if {$name eq $region_name && $box_south <= $south && $box_north >= $north} {
          lappend free [list [expr {max($west, $box_west)}] [expr {min($east, $box_east)}]]
        }
      }
    }
    foreach keep_out [concat $::keep_outs $::taken] {
      lassign $keep_out name box_west box_south box_east box_north
      if {($region_name ne "" && $name eq $region_name) || $box_south >= $north || $box_north <= $south} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span a b
        if {$box_west > $a} {
          lappend cut [list $a [expr {min($b, $box_west)}]]
        }
        if {$box_east < $b} {
          lappend cut [list [expr {max($a, $box_east)}] $b]
        }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span a b
      set low [expr {$west + int(ceil(double($a - $west) / $site)) * $site}]
      set high [expr {$west + int(floor(double($b - $width - $west) / $site)) * $site}]
      if {$low > $high} {
        continue
      }
      set left [expr {$west + round(double($x - $width / 2 - $west) / $site) * $site}]
      set left [expr {min(max($left, $low), $high)}]
      set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left $south $orient]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  lrange $best 1 end
}

# put_row places cells side by side from a slot, fixed, and takes their sites from later slots
proc put_row {insts slot region} {
  lassign $slot x y orient
  foreach inst $insts {
    if {$region ne "NULL"} {
      [lindex [$region getGroups] 0] addInst $inst
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set width [[$inst getMaster] getWidth]
    lappend ::taken [list spare $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
    set x [expr {$x + $width}]
  }
}

# revision cells
# Each bit's tie-high and tie-low abut in one row nearest the cells that read the bits, the pairs in
# the order of their readers from west to east, so that a new revision moves one short wire. Repair
# would merge the tie-lows of different bits into one net, so the ties and their nets are kept.
if {[info exists revision_cells]} {
  set bits {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $revision_cells $name] && [regexp {\[(\d+)\\?\]} $name -> bit]} {
      dict lappend bits $bit $name
    }
  }
  set pairs {}
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bit [dict keys $bits] {
    set pair [lmap name [lsort [dict get $bits $bit]] {$block findInst $name}]
    set pair_x 0
    set pair_count 0
    foreach inst $pair {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        $net setDoNotTouch 1
        if {[info exists revision_layers] && [llength [$net getITerms]] > 1} {
          set_net_routing -layers $revision_layers [$net getName]
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr pair_x $load_x
            incr pair_count
            incr sum_x $load_x
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
    }
    lappend pairs [list [expr {$pair_count ? $pair_x / $pair_count : 0}] $pair]
  }
  set row_insts {}
  foreach entry [lsort -integer -index 0 $pairs] {
    lappend row_insts {*}[lindex $entry 1]
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set width 0
  foreach inst $row_insts {
    incr width [[$inst getMaster] getWidth]
  }
  set region [region_at $x $y]
  set slot [find_slot $width $x $y $region]
  put_row $row_insts $slot $region
  lappend kept {*}$row_insts
  puts [format "flow: revision row of %d ties at %.2f %.2f, %d loads" [llength $row_insts] \
    [expr {double([lindex $slot 0]) / $dbu}] [expr {double([lindex $slot 1]) / $dbu}] $count]
}

# spare groups
# Gate inputs are tied low, flops have D, SCD, SCE and CLK low and RESET_B high, and outputs stay open.
# A spare flop's clock pin would draw clock power and pull the tree out to it, so it waits on a tie
# until a change joins it to the leaf that the tree stage keeps for its group. The group's clock is
# kept on each flop for that stage.
set spare_total 0
set tie_total 0
foreach {group place clock delays} $spare_groups {
  lassign $place x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set region [region_at $x $y]

  set masters $spare_cells
  if {$delays} {
    lappend masters {*}$spare_delay_cells
  }
  set cells {}
  set index 0
  foreach master $masters {
    lappend cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$index]
    incr index
  }

  # inputs by level
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          lappend low $iterm
          odb::dbStringProperty_create $inst spare_clock $clock
        }
        RESET_B {
          lappend high $iterm
        }
        default {
          lappend low $iterm
        }
      }
    }
  }

  # ties, tie-lows first
  set ties {}
  set tie_index 0
  foreach {pins master pin} [list $low sg13g2_tielo L_LO $high sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_tie$tie_index]
      set net [odb::dbNet_create $block spare_${group}_tie${tie_index}_$pin]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
      incr tie_index
    }
  }

  # ties nearest the place, the cells around them
  foreach inst [concat $ties $cells] {
    put_row [list $inst] [find_slot [[$inst getMaster] getWidth] $x $y $region] $region
  }
  lappend kept {*}$ties {*}$cells
  incr spare_total [llength $cells]
  incr tie_total [llength $ties]
  puts [format "flow: spare group %s, %d cells and %d ties at %.2f %.2f on %s%s" $group [llength $cells] \
    [llength $ties] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock \
    [expr {$region eq "NULL" ? "" : " in region [$region getName]"}]]
}

# supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "flow: spares $spare_total cells and $tie_total ties in [expr {[llength $spare_groups] / 4}] groups"
