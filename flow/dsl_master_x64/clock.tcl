source_for_pairs flow/dsl_master/sram_clocks_off.tcl

# The compact derivative's trunk cells, rule and queries serve here too, so only its procedures are read.
set file [open flow/dsl_master_compact/clock.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $file
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set trunk_nets {}
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# partitions
# Their clock pins are kept off the tree builder and join the trunk once the registers' tree stands.
set clock_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsl_partition"} {
    set pin [$inst findITerm clk_core]
    lappend partition_pins [list [lindex [centre_of [$pin getBBox]] 0] $pin]
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
foreach entry $partition_pins {
  [lindex $entry 1] disconnect
}

# places
# The trunk runs along the landing strip just above the landing buffers' regions, and its hubs stand
# in the spine between the pair columns, the columns' hub at their middle height.
set landing_tops [lmap index {0 1 2 3} {[lindex [[$block findRegion landing$index] getBoundaries] 0] yMax}]
set trunk_y [expr {[tcl::mathfunc::max {*}$landing_tops] / double($dbu) + $row_height}]
set port_y [lindex [centre_of [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]] 1]
lassign [lmap edge {xMin xMax yMax} {expr {[[$block getCoreArea] $edge] / double($dbu)}}] core_west core_east core_top
set core_middle [expr {($core_west + $core_east) / 2}]
set sram_boxes [lmap inst $srams {lmap edge {xMin yMin xMax yMax} {expr {[[$inst getBBox] $edge] / double($dbu)}}}]
set column_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set column_north [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set west_column_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {
  expr {[lindex $box 2] < $core_middle ? [lindex $box 2] : $core_west}
}]]
set east_column_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {
  expr {[lindex $box 0] > $core_middle ? [lindex $box 0] : $core_east}
}]]
set spine_x [expr {($west_column_east + $east_column_west) / 2}]
set strip_y [expr {$core_top - $row_height}]

# registers' trunk
# The root at the port drives the registers' hub over the spine, which drives the hubs of the columns,
# at their middle height, and of the north strip. Each spare group of clk_core gets a tap where its
# flops stand, on the hub of its strip or columns, so that its kept leaf hangs off a tap whose
# registers arrive at the mean (tap sizes, below). The taps drive registers alone and start as
# sg13g2_buf_8.
set root [trunk_buffer clk_trunk_root sg13g2_buf_16 [expr {$core_west + 5.0}] $port_y $clock_net]
set registers [trunk_buffer clk_trunk_registers sg13g2_buf_16 $spine_x $trunk_y $root]
set column_hub [trunk_buffer clk_trunk_columns sg13g2_buf_16 $spine_x [expr {($column_south + $column_north) / 2}] \
  $registers]
set north_hub [trunk_buffer clk_trunk_north sg13g2_buf_16 $spine_x $strip_y $registers]
set group_flops {}
foreach inst [$block getInsts] {
  set clock [odb::dbStringProperty_find $inst spare_clock]
  if {$clock ne "NULL" && [$clock getValue] eq "clk_core" && [regexp {^spare_([^_]+)_\d+$} [$inst getName] -> group]} {
    dict lappend group_flops $group [centre_of [$inst getBBox]]
  }
}
set tap_places {}
dict for {group places} $group_flops {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set hub [expr {$y < $column_south ? $registers : ($y > $column_north ? $north_hub : $column_hub)}]
  lappend tap_places [list $group $x $y $hub]
}

# Every other clock pin on the port's net moves to the trunk: a clock gate to its nearest hub, and a
# register to the tap of its nearest group, made when its first register comes, so that a group with no
# register near it gets no tap. The registers behind a gate arrive up to 1.1 ns after it. A register on
# a net with gates therefore waited for them behind a chain of buffers of its own, which always
# switches, while on a tap of registers alone one chain in front of the tap serves them all.
set hubs [list $registers $column_hub $north_hub]
set hub_places [lmap net $hubs {list $net {*}[centre_of [[driver_of $net] getBBox]]}]
proc nearest {x y places} {
  lindex [lsort -real -index 0 [lmap place $places {
    lassign $place name place_x place_y
    list [expr {abs($x - $place_x) + abs($y - $place_y)}] $place
  }]] 0 1
}
set taps {}
set tap_nets {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_root"} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    set net [lindex [nearest $x $y $hub_places] 0]
  } else {
    lassign [nearest $x $y $tap_places] group tap_x tap_y hub
    if {![dict exists $tap_nets $group]} {
      dict set tap_nets $group [trunk_buffer clk_tap_$group sg13g2_buf_8 $tap_x $tap_y $hub]
      lappend taps [dict get $tap_nets $group]
    }
    set net [dict get $tap_nets $group]
  }
  $iterm disconnect
  $iterm connect $net
  incr moved
}
keep_trunk

# tree
# Below the hubs and taps the tree is built with the 2:1 top's cells and limits, its skew bounded, and
# balanced through the clock gates.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_skew 0.15

# srams
# Each SRAM's clock pin joins its pair's command gate clock, kept off the tree so that the SRAM runs
# ahead of the pair's registers. On the gate's net itself the SRAM's wire slowed a leaf buffer that the
# tree builder had sized without it, and the gates behind it came 0.5 ns late, so the SRAM takes a
# sg13g2_buf_8 of its own beside that leaf buffer, driven from the same net, where that net has room.
foreach inst $srams {
  set pair [lindex [split [$inst getName] .] 0]
  set net [[[$block findInst $pair.u_command_gate.u_cell] findITerm CLK] getNet]
  set leaf [driver_of $net]
  set parent [[$leaf findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    [$inst findITerm A_CLK] connect $net
    continue
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sram_$pair]
  [$copy findITerm A] connect $parent
  set sram_net [odb::dbNet_create $block clknet_sram_$pair]
  $sram_net setSigType CLOCK
  [$copy findITerm X] connect $sram_net
  [$inst findITerm A_CLK] connect $sram_net
  $copy setLocation {*}[$leaf getLocation]
  $copy setPlacementStatus PLACED
}

# tap sizes
# The tree builder pads each tap's input to bring its registers to the rest, but left them up to
# 0.12 ns apart, so each tap then takes the size of buffer that brings the mean of its registers
# nearest the mean of all the top's registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {_buf_|gcp_} [[$inst getMaster] getName]]} {
      lappend pins {*}[register_pins [[driver_of_inst $inst] getNet]]
    } elseif {[string match *df* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set all_pins [register_pins $clock_net]
foreach net $taps {
  set tap [driver_of $net]
  set pins [register_pins $net]
  set best {}
  unset_dont_touch [$tap getName]
  foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    $tap swapMaster [[ord::get_db] findMaster $size]
    set offset [expr {[mean_arrival $pins] - [mean_arrival $all_pins]}]
    if {![llength $best] || abs($offset) < abs([lindex $best 1])} {
      set best [list $size $offset]
    }
  }
  $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set_dont_touch [$tap getName]
  puts [format "flow: tap %s %s, its registers %+.3f ns from the mean" [$tap getName] {*}$best]
}

# partitions' trunk
# The root drives a centre over the partitions' clock pins, which drives one buffer over each pair of
# partitions, whose net reaches both pins at equal length.
set centre [trunk_buffer clk_trunk_partitions sg13g2_buf_16 \
  [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}] $trunk_y $root]
foreach {first second} $partition_pins pair {0 1} {
  lassign $first first_x first_pin
  lassign $second second_x second_pin
  set net [trunk_buffer clk_trunk_pair$pair sg13g2_buf_16 [expr {($first_x + $second_x) / 2}] $trunk_y $centre]
  $first_pin connect $net
  $second_pin connect $net
}
keep_trunk
puts "flow: clock trunk of [llength $trunk_nets] nets, $moved clock pins on [llength $hubs] hubs and [llength $taps] taps"
