source flow/lib/top_floorplan.tcl

# bank columns
# Every lane stands in a column of two stacked facing pairs above the landing strip, with its gap on
# the side that its pins take, sized by the 2:1 top's rule and held at its released width so that each
# lane's wiring is the 2:1 top's.
set column_lanes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend column_lanes $lane
}
set column_gap [column_gap $column_lanes]
set pair_channel [pair_channel_height $column_lanes]
set column_height [expr {[column_top [expr {2 * $row_height}]] - 2 * $row_height}]
puts [format "floorplan: pair channel %.2f um, column %.2f um tall" $pair_channel $column_height]

# spine
# Between lanes 1 and 2 the spine carries what crosses from the landing strip to the north strip: one
# selected write port, the register bus, the time base and every partition's faults, counted from the
# partition's pins at 1.7 times, as the 2:1 top's spine is sized.
set spine_crossing [spine_crossing]
set spine_width [snap [expr {1.7 * $spine_crossing / $wires_per_um}] $site_width]

# North pins set the spine's least width. Each lane of cl_rsp_data is centred over its gap at sixteen
# sites a pin, so lane centres stand at least a lane's span and one pitch apart. Lanes 0 and 1 take
# gaps east of their columns and lanes 2 and 3 gaps west, so lanes 1 and 2 lie a gap and the spine
# apart.
set port_pitch [expr {16 * $site_width}]
set response_pins [llength [get_ports {cl_rsp_data[*]}]]
set lane_span [expr {($response_pins / $lanes) * $port_pitch}]
set spine_least [expr {$lane_span - $column_gap}]
puts [format "floorplan: spine %.2f um for %d wires, at least %.2f um for lanes 1 and 2's pins" \
  $spine_width $spine_crossing $spine_least]
set spine_width [snap [expr {max($spine_width, $spine_least)}] $site_width]

# landing strip
# sized as the 2:1 top's strip, from the nets west of the write select and the cells
set landing_cells [cells_under {u_landing u_select u_fanout}]
set landing_wires [landing_wires]
set landing_height [expr {max([snap [expr {$landing_wires / $horizontal_wires_per_um}] $row_height], \
  [snap [expr {[area_of $landing_cells] / (4 * $partition_width * $channel_density)}] $row_height])}]

# north strip
# The lookup and the core side of the bridge are held over the spine in twice its width, where their
# commands turn down to the banks. Along the strip on either side of the spine run the nets from the
# lookup and the bridge into both columns of that side and their bridge words, and west of it also the
# bus between the two sides of the bridge (86), the request (11), the strobe (1) and the faults (8).
set north_cells [private_logic [registers_named u_north.u_* {^u_north\.u_lookup\.(request_|cl_req_ready)}] {}]
set north_region_width [expr {2 * $spine_width}]
set west_wires [expr {106 + [north_lane_wires {0 1}]}]
set east_wires [north_lane_wires {2 3}]
set north_wires [expr {max($west_wires, $east_wires)}]

# columns and spine, west to east
# Lanes 0 and 1 take their gaps east of their columns and lanes 2 and 3 west, each lane of
# cl_rsp_data over its gap, so that the pins of lane 3 and the faults after them end inside the edge.
set margin_x [expr {60 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {$lanes * ($sram_width + $column_gap) + $spine_width}]
set x $margin_x
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    set spine_centre [expr {$x + $spine_width / 2}]
    set x [expr {$x + $spine_width}]
  }
  if {$lane < $lanes / 2} {
    dict set column_x $lane $x
    dict set lane_centres $lane [expr {$x + $sram_width + $column_gap / 2}]
    dict set gap_x $lane [expr {$x + $sram_width}]
  } else {
    dict set column_x $lane [expr {$x + $column_gap}]
    dict set lane_centres $lane [expr {$x + $column_gap / 2}]
    dict set gap_x $lane $x
  }
  set x [expr {$x + $sram_width + $column_gap}]
}

# The response registers whose pins lie over the north region stand in its rows, under their pins, so
# the region's rows hold them as well (R30).
set region_west [expr {$spine_centre - $north_region_width / 2}]
set region_east [expr {$spine_centre + $north_region_width / 2}]
set pinned_registers 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set first [snap [expr {[dict get $lane_centres $lane] - ($response_pins / $lanes - 1) * $port_pitch / 2.0}] \
    $site_width]
  for {set bit 0} {$bit < $response_pins / $lanes} {incr bit} {
    set pin_x [expr {$first + $bit * $port_pitch}]
    if {$pin_x >= $region_west && $pin_x <= $region_east} {
      incr pinned_registers
    }
  }
}
set pinned_area [expr {$pinned_registers * $scan_area}]
set north_area [expr {[area_of $north_cells] + $pinned_area}]
set north_height [expr {max([snap [expr {$north_wires / $horizontal_wires_per_um}] $row_height], \
  [snap [expr {$north_area / ($north_region_width * $channel_density)}] $row_height] + 2 * $row_height)}]
puts [format "floorplan: landing strip %.2f um for %d nets and %.0f um2, north strip %.2f um for %d nets\
  (west %d, east %d) and %.0f um2 with %d response registers under the region" $landing_height $landing_wires \
  [area_of $landing_cells] $north_height $north_wires $west_wires $east_wires $north_area $pinned_registers]

# die
# The partition row is centred under the columns with channels of 39.84 um, the widest on the site
# grid within 40 um, so that every partition's pins lie on the same tracks.
set partition_channel [expr {floor(40.0 / $site_width) * $site_width}]
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
if {$row_width > $core_width} {
  error "floorplan: the partition row of $row_width um is wider than the core's $core_width um"
}
set partition_y $margin_y
set landing_y [expr {$partition_y + $partition_height}]
set south_y [snap [expr {$landing_y + $landing_height}] $row_height]
set strip_y [snap [column_top $south_y] $row_height]
set core_top [expr {$strip_y + $north_height}]

outline $core_width $core_top

# partition row
set x [snap [expr {$margin_x + ($core_width - $row_width) / 2}] $site_width]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  lappend partition_edges $x [expr {$x + $partition_width}]
  set x [expr {$x + $partition_width + $partition_channel}]
}

# bank columns
dict for {lane x} $column_x {
  place_column $lane $x $south_y
}
foreach inst [concat $partitions [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# keep-outs
macro_keepouts

# Soft blockages keep global placement out of the gaps and the spine beside the SRAMs and still let
# repair put buffers there.
set sram_rows {}
foreach box $sram_boxes {
  dict set sram_rows [lindex $box 1] [lindex $box 3]
}
dict for {south north} $sram_rows {
  dict for {lane gap_west} $gap_x {
    create_blockage -soft -region [list $gap_west $south [expr {$gap_west + $column_gap}] $north]
  }
  create_blockage -soft -region [list [expr {$spine_centre - $spine_width / 2}] $south \
    [expr {$spine_centre + $spine_width / 2}] $north]
}

set landing_band [list $landing_y $south_y]
set north_band [list $strip_y $core_top]

# lane selects
# Each lane's four-way select and bridge word sit at the gap end of its upper pair channel, so that only
# the selected 32 wires leave the lane, as narrow as their cells need at 55%.
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $select_boxes $lane] west south east north
  set width [select_width $lane]
  if {$lane < $lanes / 2} {
    set west [expr {$east - $width}]
  } else {
    set east [expr {$west + $width}]
  }
  region_for lane_select$lane [list $west $south $east $north] [dict get $lane_select $lane]
}

# landing buffers
landing_regions

# north strip region
# its top two rows stay outside it for the port buffers and the clock tree, which join no group
region_for north_spine [list $region_west $strip_y $region_east [expr {$core_top - 2 * $row_height}]] $north_cells
