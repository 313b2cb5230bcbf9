source flow/lib/top_floorplan.tcl

# bank column gap
# Lanes 0 and 3 stand in columns beside the partition row, as two stacked facing pairs. Beside the
# lower pair's upper SRAM and the upper pair's lower SRAM the gap carries the lower pair's nets (its
# commands, the lane's write word, the bridge's word, mask and row, and its two read words on their
# way to the select); beside the top SRAM it carries the lane's, its selected return and bridge word
# among them. Synthesis has merged the banks' input selects into the logic before them, so a bank's
# inputs are counted as the registers that feed them, as the placed top keeps that logic with the
# lane; its outputs are counted as nets. Global routing gives the gap Metal2 and Metal4 at 2.08
# tracks per um each, less their layer adjustments, and the gap is sized to fill 70% of that with a
# tenth more nets for the clock tree and the chains.
# The outline is held at release 1.0's. Revision 3's synthesis puts up to 237 wires beside a column's
# top SRAM, where the released gap was sized for 216 by the rule above, so the released gap is kept
# while its wires fill no more than the 70% of its tracks to which the gaps are sized, wider or
# narrower than the rule's.
set column_lanes [list 0 [expr {$lanes - 1}]]
set column_gap [column_gap $column_lanes]

# pair channel
set pair_channel [pair_channel_height $column_lanes]
set column_height [expr {[column_top [expr {2 * $row_height}]] - 2 * $row_height}]
if {$column_height > $partition_height} {
  error "floorplan: a bank column of $column_height um is taller than the partition's $partition_height um"
}
puts [format "floorplan: column gap %.2f um for %d wires, pair channel %.2f um, column %.2f um tall" \
  $column_gap $gap_wires $pair_channel $column_height]

# north block
# Lanes 1 and 2 form 2x2 blocks either side of the spine, south row MX and north row R0 facing the
# bank channel. Each lane's selected return and bridge word climb through the gap inside its block,
# sized for 1.25 times those wires as the first floorplan's lane gaps were.
# The spine carries what crosses the block between the landing strip and the north strip: one
# selected write port, the register bus, the time base and every partition's faults, counted from the
# partition's pins, which the first floorplan's routes showed at 1.7 times the count.
set lane_outputs 0
foreach lane {1 2} {
  set outputs {}
  dict for {name inst} [dict get $lane_select $lane] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || ![is_signal $net]} {
        continue
      }
      foreach load [$net getITerms] {
        if {![dict exists [dict get $lane_cells $lane] [[$load getInst] getName]]} {
          dict set outputs [$net getName] 1
        }
      }
    }
  }
  set lane_outputs [expr {max($lane_outputs, [dict size $outputs])}]
}
set inner_gap [snap [expr {1.25 * $lane_outputs / $wires_per_um}] $site_width]
set spine_crossing [spine_crossing]
set spine_width [snap [expr {1.7 * $spine_crossing / $wires_per_um}] $site_width]
set block_width [expr {4 * $sram_width + 2 * $inner_gap + $spine_width}]

# The bank channel holds the eight banks' registers and hold cells and both lanes' selects. Along it
# run, from the spine into each half, the nets of that half's lane on Metal3 and Metal5, 2.38 per um
# with half the tracks usable.
set block_cells [dict merge [dict get $lane_cells 1] [dict get $lane_cells 2]]
set block_area [expr {[area_of $block_cells] + [hold_area $block_cells]}]
set channel_wires [expr {max([dict size [boundary_nets [dict get $lane_cells 1]]], \
  [dict size [boundary_nets [dict get $lane_cells 2]]])}]
set bank_channel [expr {[snap [expr {max($block_area / (4 * $sram_width * $channel_density), \
  1.25 * $channel_wires / $horizontal_wires_per_um)}] $row_height] + 2 * $pin_keepout}]
puts [format "floorplan: north block %.2f um wide, spine %.2f um for %d wires, inner gaps %.2f um for %d,\
  bank channel %.2f um for %.0f um2 and %d nets" $block_width $spine_width $spine_crossing $inner_gap $lane_outputs \
  $bank_channel $block_area $channel_wires]

# The outline is held at release 1.0's, so that the block's placement in the chip stays. Revision 2's
# synthesis puts 366 nets on a lane's side of the bank channel where release 1.0's put 353, one row
# over the released channel by the rule above, and release 1.4's 350 nets one row under it. The
# released channel is kept while its nets fill no more than the usable tracks, so that the outline
# holds either way.
set released_bank_channel 204.12
set usable [expr {($released_bank_channel - 2 * $pin_keepout) * $horizontal_wires_per_um}]
if {$channel_wires > $usable} {
  error "bank channel: $channel_wires nets over the $usable tracks of the released channel"
}
puts [format "floorplan: bank channel held at the released %.2f um (%.2f um by the rule), %d nets on %.0f usable tracks" \
  $released_bank_channel $bank_channel $channel_wires $usable]
set bank_channel $released_bank_channel

# landing strip
# The strip runs over the partition row and both columns. West of the write select it carries the
# western partitions' write ports, register buses, time base and faults, counted from their pins,
# and one wire for every register of the write select that feeds lane 0's column; the lane's other
# nets come down the west side from the north strip. The first floorplan's routes showed 1.5 times the
# partitions' count beside the select (the clock, scan and reset trees), so that margin is kept.
set landing_cells [cells_under {u_landing u_select u_fanout}]
set landing_wires [landing_wires]

# north strip
# The lookup and the core side of the bridge are held in the strip over the spine, in twice its width,
# where their commands turn down to the banks, with the logic that feeds only their registers. The
# control-loop request registers stay at their pins. Along the strip, west of the spine, run the bus
# between the two sides of the bridge (86), the request (11), the strobe (1) and the faults (8), and
# lane 0's nets from the lookup and the bridge and its bridge word on their way to its column.
set north_cells [private_logic [registers_named u_north.u_* {^u_north\.u_lookup\.(request_|cl_req_ready)}] {}]
set north_region_width [expr {2 * $spine_width}]
set north_wires [expr {106 + [north_lane_wires {0}]}]
set north_height [expr {max([snap [expr {$north_wires / $horizontal_wires_per_um}] $row_height], \
  [snap [expr {[area_of $north_cells] / ($north_region_width * $channel_density)}] $row_height] \
  + 2 * $row_height)}]

set landing_height [expr {max([snap [expr {$landing_wires / $horizontal_wires_per_um}] $row_height], \
  [snap [expr {[area_of $landing_cells] / (4 * $partition_width * $channel_density)}] $row_height])}]
puts [format "floorplan: landing strip %.2f um for %d nets and %.0f um2, north strip %.2f um for %d nets and\
  %.0f um2" $landing_height $landing_wires [area_of $landing_cells] $north_height $north_wires [area_of $north_cells]]

# die
# The partition row has channels of 39.84 um, the widest on the site grid within 40 um, so that every
# partition's pins lie on the same tracks, and a column with its gap at each end.
set partition_channel [expr {floor(40.0 / $site_width) * $site_width}]
set core_width [expr {4 * $partition_width + 3 * $partition_channel + 2 * ($sram_width + $column_gap)}]
if {$core_width < $block_width} {
  error "floorplan: the north block of $block_width um is wider than the core's $core_width um"
}
set margin_x [expr {60 * $site_width}]
set margin_y [expr {2 * $row_height}]
set partition_y $margin_y
set landing_y [expr {$partition_y + $partition_height}]
set south_y [snap [expr {$landing_y + $landing_height}] $row_height]
set channel_y [expr {$south_y + [snap $sram_height $row_height]}]
set north_y [expr {$channel_y + $bank_channel}]
set strip_y [snap [expr {$north_y + $sram_height}] $row_height]
set core_top [expr {$strip_y + $north_height}]

outline $core_width $core_top

# partition row
set x [expr {$margin_x + $sram_width + $column_gap}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  lappend partition_edges $x [expr {$x + $partition_width}]
  set x [expr {$x + $partition_width + $partition_channel}]
}

# bank columns
# From the south: quad 0 MX and quad 1 R0 facing their pair channel, then quads 2 and 3 the same.
set column_x [list 0 $margin_x [expr {$lanes - 1}] [expr {$margin_x + $core_width - $sram_width}]]
dict for {lane x} $column_x {
  place_column $lane $x $partition_y
}

# north block
# Quads 0 and 2 take each lane's west column; the lane's pins sit over the gap between its columns.
set x [snap [expr {$margin_x + ($core_width - $block_width) / 2}] $site_width]
set block_west $x
foreach lane {1 2} {
  set lane_west $x
  foreach quads_in_column {{0 2} {1 3}} {
    foreach quad $quads_in_column row {south north} {
      set y [expr {$row eq "south" ? $south_y : $north_y}]
      set orientation [expr {$row eq "south" ? "MX" : "R0"}]
      place_macro -macro_name [[dict get $banks [expr {$quad * $lanes + $lane}]] getName] \
        -location [list $x $y] -orientation $orientation -exact
      lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}] $orientation]
    }
    set x [expr {$x + $sram_width}]
    if {$quads_in_column eq {0 2}} {
      dict set lane_centres $lane [expr {$x + $inner_gap / 2}]
      lappend inner_gaps $x [expr {$x + $inner_gap}]
      set x [expr {$x + $inner_gap}]
    }
  }
  dict set select_boxes $lane [list $lane_west [expr {$channel_y + $pin_keepout}] $x \
    [expr {$north_y - $pin_keepout}]]
  if {$lane == 1} {
    set spine_centre [expr {$x + $spine_width / 2}]
    set x [expr {$x + $spine_width}]
  }
}
set block_east $x
dict set lane_centres 0 [expr {$margin_x + $sram_width + $column_gap / 2}]
dict set lane_centres 3 [expr {$margin_x + $core_width - $sram_width - $column_gap / 2}]
foreach inst [concat $partitions [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# keep-outs
macro_keepouts

# Soft blockages keep global placement out of the gaps beside the SRAMs and still let repair put
# buffers there. A column's gap runs between its SRAMs and the partition row; in the north block the
# gaps are inside each lane's block and the spine.
set row_west [lindex $partition_edges 0]
set row_east [lindex $partition_edges end]
foreach box $sram_boxes {
  lassign $box west south east north
  if {$east <= $row_west} {
    create_blockage -soft -region [list $east $south $row_west $north]
  } elseif {$west >= $row_east} {
    create_blockage -soft -region [list $row_east $south $west $north]
  }
}
foreach y [list $south_y $north_y] {
  foreach {west east} [concat $inner_gaps [list [expr {$spine_centre - $spine_width / 2}] \
      [expr {$spine_centre + $spine_width / 2}]]] {
    create_blockage -soft -region [list $west $y $east [expr {$y + $sram_height}]]
  }
}

set landing_band [list $landing_y $south_y]
set channel_band [list $channel_y $north_y]
set north_band [list $strip_y $core_top]

# lane selects
# Each lane's four-way select and bridge word sit beside its banks, so that only the selected 32
# wires leave the lane: in a column at the gap end of the upper pair channel, in the north block at
# the middle of the lane's half of the bank channel, each over the gap that the return climbs. A
# region closes its rows to every other cell, so each is only as wide as its cells need at 55%, and
# the banks' registers and hold cells keep the rest of the channel.
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $select_boxes $lane] west south east north
  set width [select_width $lane]
  set centre [dict get $lane_centres $lane]
  if {$lane == 0} {
    set west [expr {$east - $width}]
  } elseif {$lane == $lanes - 1} {
    set east [expr {$west + $width}]
  } else {
    set west [expr {$centre - $width / 2}]
    set east [expr {$centre + $width / 2}]
  }
  region_for lane_select$lane [list $west $south $east $north] [dict get $lane_select $lane]
}

# landing buffers
landing_regions

# north strip region
# its top two rows stay outside it for the port buffers and the clock tree, which join no group
region_for north_spine [list [expr {$spine_centre - $north_region_width / 2}] $strip_y \
  [expr {$spine_centre + $north_region_width / 2}] [expr {$core_top - 2 * $row_height}]] $north_cells
