source flow/dsl_master/sram_clocks_off.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# trunk_buffer places a trunk cell at a point, driven from a net, and returns the net it drives, named
# apart from the cell, since sign-off's extraction leaves a net open whose name a cell also has
set trunk_nets {}
proc trunk_buffer {name master x y input} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clknet_[string range $name 4 end]]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set width [ord::dbu_to_microns [$master getWidth]]
  set x [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# The trunk's nets take Metal4 and Metal5 at twice the width and spacing, and its cells stay as built.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
proc keep_trunk {} {
  foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
    set_dont_touch [[driver_of $net] getName]
  }
}

# partitions
# Their clock pins are kept off the tree builder, which would buffer their branch again, and join the
# trunk once the registers' tree stands.
set clock_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "dsl_partition"} {
    lappend partition_pins [list [lindex [centre_of [$iterm getBBox]] 0] $iterm]
    $iterm disconnect
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]

# places
# The trunk runs along the landing strip just above the landing buffers' regions; the columns' taps
# stand in the lanes' gaps at the middle of the columns, the north taps at the strip's middle.
set trunk_y 0.0
foreach region [$block getRegions] {
  if {[string match landing* [$region getName]]} {
    foreach box [$region getBoundaries] {
      set trunk_y [expr {max($trunk_y, [$box yMax] / double($dbu) + $row_height)}]
    }
  }
}
lassign [centre_of [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_west + $core_east) / 2}]
set column_xs {}
set column_south inf
set column_north 0.0
foreach inst $srams {
  set box [$inst getBBox]
  dict set column_xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  set column_south [expr {min($column_south, [$box yMin] / double($dbu))}]
  set column_north [expr {max($column_north, [$box yMax] / double($dbu))}]
}
set column_middle [expr {($column_south + $column_north) / 2}]
set strip_middle [expr {($column_north + $core_top) / 2}]
# the lanes' gaps are the narrowest openings between columns; lanes 0 and 1 have theirs on the east
set column_wests [lsort -real [dict keys $column_xs]]
set openings {}
foreach west [lrange $column_wests 1 end] previous [lrange $column_wests 0 end-1] {
  lappend openings [expr {$west - [dict get $column_xs $previous]}]
}
set gap [tcl::mathfunc::min {*}$openings]

# registers' trunk
# The root at the port drives the registers' centre at the middle of the core, which drives a tap over
# each partition and the hubs of the columns and the strip.
set root [trunk_buffer clk_trunk_root sg13g2_buf_16 [expr {$core_west + 5.0}] $port_y $clock_net]
set registers [trunk_buffer clk_trunk_registers sg13g2_buf_16 $core_middle $trunk_y $root]
set taps {}
set index 0
foreach entry $partition_pins {
  lassign [centre_of [[[lindex $entry 1] getInst] getBBox]] x
  lappend taps [trunk_buffer clk_tap_landing$index sg13g2_buf_16 $x [expr {$trunk_y + 10 * $row_height}] $registers]
  incr index
}
set column_hub [trunk_buffer clk_trunk_columns sg13g2_buf_16 $core_middle $column_middle $registers]
set lane 0
foreach west $column_wests {
  set east [dict get $column_xs $west]
  set x [expr {$lane < [llength $column_wests] / 2 ? $east + $gap / 2 : $west - $gap / 2}]
  lappend taps [trunk_buffer clk_tap_column$lane sg13g2_buf_16 $x $column_middle $column_hub]
  incr lane
}
set north_hub [trunk_buffer clk_trunk_north sg13g2_buf_16 $core_middle $strip_middle $registers]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set x [expr {$core_west + ($quarter + 0.5) * ($core_east - $core_west) / 4}]
  lappend taps [trunk_buffer clk_tap_north$quarter sg13g2_buf_16 $x $strip_middle $north_hub]
}

# Every other clock pin on the port's net, registers and clock gates, moves to its nearest tap.
set tap_places [lmap net $taps {list $net {*}[centre_of [[driver_of $net] getBBox]]}]
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_root"} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set best {}
  foreach place $tap_places {
    lassign $place net tap_x tap_y
    set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved
}
keep_trunk

# tree
# Below the taps the tree is built with the 2:1 top's cells and limits, its skew bounded, and balanced
# through the clock gates.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_skew 0.15

# partitions' trunk
# The root drives a centre over the partitions' clock pins, which drives one buffer over each pair of
# partitions, whose net reaches both pins at equal length.
set pins_x [lmap entry $partition_pins {lindex $entry 0}]
set centre_x [expr {([lindex $pins_x 0] + [lindex $pins_x end]) / 2}]
set centre [trunk_buffer clk_trunk_partitions sg13g2_buf_16 $centre_x $trunk_y $root]
foreach pair {0 1} {
  set first [lindex $partition_pins [expr {2 * $pair}]]
  set second [lindex $partition_pins [expr {2 * $pair + 1}]]
  set net [trunk_buffer clk_trunk_pair$pair sg13g2_buf_16 [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
    $trunk_y $centre]
  foreach entry [list $first $second] {
    [lindex $entry 1] connect $net
  }
}
keep_trunk
puts "flow: clock trunk of [llength $trunk_nets] nets, $moved clock pins on [llength $taps] taps"

source flow/dsl_master/sram_clocks_on.tcl
