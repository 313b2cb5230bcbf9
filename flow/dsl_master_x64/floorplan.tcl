# shared helpers
# Only the procs of the shared floorplan file are read, since its own queries look for the 256x32's
# banks, which this top does not have.
source_procs flow/lib/top_floorplan.tcl

set site_width 0.48
set row_height 3.78
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]
set wires_per_um 2.08
set horizontal_wires_per_um 2.38
set channel_density 0.55
set pin_keepout [expr {2 * $row_height}]
set pair_spacing $row_height
set lanes 4
set quads 4

# partitions, west to east by name
foreach inst [instances_of dsl_partition] {
  dict set partition_names [$inst getName] $inst
}
set partitions [lmap name [lsort -dictionary [dict keys $partition_names]] {dict get $partition_names $name}]
set partition_width [width_of [lindex $partitions 0]]
set partition_height [height_of [lindex $partitions 0]]

# pairs
# Pair k holds lanes 0 and 1 of quad k / 2 for even k and lanes 2 and 3 for odd k, the even lane in
# the macro's low half. Each pair is filed under the bank of its even lane, so that the shared column
# helpers find it by quad and lane.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set banks {}
foreach inst [instances_of $sram_master] {
  regexp {^u_pair(\d+)\.} [$inst getName] -> pair
  dict set banks [expr {$lanes * ($pair / 2) + 2 * ($pair % 2)}] $inst
}
set sram_width [width_of [dict get $banks 0]]
set sram_height [height_of [dict get $banks 0]]
set columns 2
puts [format "floorplan: %d pairs of %s, %.2f x %.2f um" [dict size $banks] $sram_master $sram_width $sram_height]

# lane cells
# A lane holds its half of its column's data, mask and read registers, the pairs' shared command
# registers, and its select: the bridge's word registers of the lane and the private logic of the
# select and the response registers.
set response_width [expr {[llength [get_ports {cl_rsp_data[*]}]] / $lanes}]
dict for {name inst} [registers_named u_lanes.*] {
  if {[regexp {^u_lanes\.(cl_rsp_data|bridge_lane)\\?\[(\d+)\\?\]} $name -> register bit]} {
    dict set lane_registers [expr {$bit / $response_width}] $register $name $inst
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set response_registers $lane [dict get $lane_registers $lane cl_rsp_data]
  set select [dict get $lane_registers $lane bridge_lane]
  set cone [private_logic [dict merge $select [dict get $response_registers $lane]] {}]
  dict for {name inst} $cone {
    if {![dict exists [dict get $response_registers $lane] $name]} {
      dict set select $name $inst
    }
  }
  dict set lane_select $lane $select
}
proc pair_cells {pair lane} {
  set cells {}
  dict for {name inst} [cells_under [list "u_pair$pair."]] {
    if {[regexp {^u_pair\d+\.(command_data|command_mask|read_data)\\?\[(\d+)\\?\]} $name -> register bit] \
        && $bit / $::response_width != $lane % 2} {
      continue
    }
    dict set cells $name $inst
  }
  return $cells
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set cells [dict get $lane_select $lane]
  for {set quad 0} {$quad < $quads} {incr quad} {
    set cells [dict merge $cells [pair_cells [expr {$columns * $quad + $lane / 2}] $lane]]
  }
  dict set lane_cells $lane $cells
}

# hold delay cells
# The 256x64's data and mask inputs ask more hold than the 256x32's. Each input driven from a register
# is given as many sg13g2_dlygate4sd3_1 as the hold that it needs at the slow corner over the cell's
# least delay there, in half cells: the SRAM's hold, less the 0.4 ns early SRAM clock, plus the 0.05 ns
# uncertainty.
proc liberty_values {group name} {
  set values {}
  set at [string first $name $group]
  if {$at < 0 || ![regexp -start $at {values\s*\(([^;]*)\)\s*;} $group -> table]} {
    error "floorplan: no $name table"
  }
  foreach value [regexp -all -inline {[-0-9.]+} $table] {
    lappend values $value
  }
  return $values
}
proc liberty_group {path start} {
  set file [open $path]
  set text [read $file]
  close $file
  set at [string first $start $text]
  if {$at < 0} {
    error "floorplan: no $start in $path"
  }
  string range $text $at [expr {$at + 20000}]
}
# the hold constraints of a bus pin at the table entries of slews up to 0.2 ns, as {least most}
proc sram_hold {path pin} {
  set group [liberty_group $path "pin($pin\["]
  set group [string range $group [string first hold_rising $group] end]
  set kept {}
  foreach constraint {rise_constraint fall_constraint} {
    set part [string range $group [string first $constraint $group] end]
    regexp {index_1\s*\("([^"]*)"\)} $part -> index
    set index [split [string map {" " ""} $index] ,]
    set values [liberty_values $part values]
    foreach first $index {
      foreach second $index {
        set values [lassign $values value]
        if {$first <= 0.2 && $second <= 0.2} {
          lappend kept $value
        }
      }
    }
  }
  list [tcl::mathfunc::min {*}$kept] [tcl::mathfunc::max {*}$kept]
}
proc lib_named {libraries pattern} {
  foreach path $libraries {
    if {[string match $pattern [file tail $path]]} {
      return $path
    }
  }
  error "floorplan: no Liberty file $pattern"
}
set slow_libraries [concat $::env(SLOW_LIBS_ALL) $::env(EXTRA_SLOW_LIBS)]
set fast_libraries [concat $::env(FAST_LIBS_ALL) $::env(EXTRA_FAST_LIBS)]
foreach macro [list $sram_master RM_IHPSG13_1P_256x32_c2_bm_bist] {
  foreach corner {slow fast} {
    set holds {}
    foreach pin {A_DIN A_BM} {
      lappend holds {*}[sram_hold [lib_named [set ${corner}_libraries] $macro*] $pin]
    }
    dict set sram_holds $macro $corner [list [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds]]
    puts [format "floorplan: %s hold at A_DIN and A_BM, %s corner, %.2f to %.2f ns" $macro $corner \
      {*}[dict get $sram_holds $macro $corner]]
  }
}
set delay_group [liberty_group [lib_named $slow_libraries *stdcell_slow*] {cell (sg13g2_dlygate4sd3_1)}]
set delay_least [expr {min([lindex [liberty_values $delay_group cell_rise] 0], \
  [lindex [liberty_values $delay_group cell_fall] 0])}]
set hold_need [expr {[lindex [dict get $sram_holds $sram_master slow] 1] - 0.4 + 0.05}]
set delay_cells [expr {ceil(2 * $hold_need / $delay_least) / 2}]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {$delay_cells * [ord::dbu_to_microns [$delay_cell getWidth]] \
  * [ord::dbu_to_microns [$delay_cell getHeight]]}]
puts [format "floorplan: hold delay, %.2f ns needed, sg13g2_dlygate4sd3_1 at least %.3f ns slow, %.1f cells\
  (%.1f um2) an input" $hold_need $delay_least $delay_cells $delay_area]

# lane gaps
# A lane's gap beside its column's top SRAM carries the nets between the lane's cells and the rest of
# the top; beside the lower SRAMs only the lower pairs'. A net counts for a lane where it touches the
# lane's cells (the pairs' shared commands count for both lanes), as the registers behind it or as
# one output, and the gap fills 70% of its Metal2 and Metal4 tracks with a tenth more for the clock
# tree and the chains.
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05}
set gap_capacity [expr {$wires_per_um * (2.0 - [dict get $layer_adjustments Metal2] \
  - [dict get $layer_adjustments Metal4])}]
proc lane_wires {column_cells cells} {
  set sources {}
  set outputs 0
  dict for {name net} [boundary_nets $column_cells] {
    set touches 0
    set driven_inside 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $cells $inst_name]} {
        set touches 1
      }
      if {[$iterm isOutputSignal] && [dict exists $column_cells $inst_name]} {
        set driven_inside 1
      }
    }
    if {!$touches} {
      continue
    }
    if {$driven_inside} {
      incr outputs
      continue
    }
    set found [source_registers $net]
    if {![llength $found] || [llength [$net getBTerms]]} {
      dict set sources $name 1
    }
    foreach source $found {
      if {![dict exists $column_cells $source]} {
        dict set sources $source 1
      }
    }
  }
  expr {[dict size $sources] + $outputs}
}
for {set column 0} {$column < $columns} {incr column} {
  set column_cells {}
  set lower_cells {}
  foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set column_cells [dict merge $column_cells [dict get $lane_cells $lane]]
  }
  for {set quad 0} {$quad < 2} {incr quad} {
    set lower_cells [dict merge $lower_cells [cells_under [list "u_pair[expr {$columns * $quad + $column}]."]]]
  }
  foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set lower {}
    dict for {name inst} [dict get $lane_cells $lane] {
      if {[dict exists $lower_cells $name]} {
        dict set lower $name $inst
      }
    }
    set top_wires [lane_wires $column_cells [dict get $lane_cells $lane]]
    set lower_wires [lane_wires $lower_cells $lower]
    set wires [expr {max($top_wires, $lower_wires)}]
    set width [snap [expr {1.1 * $wires / (0.7 * $gap_capacity)}] $site_width]
    dict set gap_widths $lane $width
    dict set gap_counts $lane $wires
    puts [format "floorplan: lane %d gap %.2f um, %d wires beside the top SRAM, %d beside the lower pair,\
      %.0f tracks" $lane $width $top_wires $lower_wires [expr {$width * $gap_capacity}]]
  }
}

# pair channels
# Each channel holds both lanes' registers of its two pairs and their hold cells, and the upper channel
# also both lanes' selects and bridge words, at 55% between the SRAMs' pin keep-outs.
proc channel_height {} {
  set height 0.0
  for {set column 0} {$column < $::columns} {incr column} {
    foreach pair {0 1} {
      set cells [cells_under [list "u_pair[expr {$::columns * 2 * $pair + $column}]." \
        "u_pair[expr {$::columns * (2 * $pair + 1) + $column}]."]]
      if {$pair == 1} {
        set cells [dict merge $cells [dict get $::lane_select [expr {2 * $column}]] \
          [dict get $::lane_select [expr {2 * $column + 1}]]]
      }
      set hold [hold_area $cells]
      set area [expr {[area_of $cells] + $hold}]
      set rows [snap [expr {$area / ($::sram_width * $::channel_density)}] $::row_height]
      set height [expr {max($height, $rows + 2 * $::pin_keepout)}]
      puts [format "floorplan: column %d pair channel %d, %d cells, %.0f um2 with %.0f um2 of hold cells, %.2f um\
        of rows" $column $pair [dict size $cells] $area $hold $rows]
    }
  }
  return $height
}
set pair_channel [channel_height]
set column_height [expr {[column_top [expr {2 * $row_height}]] - 2 * $row_height}]
puts [format "floorplan: pair channel %.2f um, column %.2f um tall" $pair_channel $column_height]

# north pins
# The pins before cl_rsp_data take the released pitches from the west end; each lane of cl_rsp_data
# then stands as near the middle of its gap as the lanes before it allow, and the last lane and the
# faults after it end inside the core's east edge.
source flow/dsl_master/north_pin_order.tcl
set margin_x [expr {60 * $site_width}]
set margin_y [expr {2 * $row_height}]
set north_pitch [expr {4 * $site_width}]
set port_pitch [expr {16 * $site_width}]
set first_control [lsearch -exact $north_pin_order sync_strobe]
set first_data [lsearch -exact $north_pin_order {cl_rsp_data[0]}]
set last_data [lsearch -exact $north_pin_order {cl_rsp_data[127]}]
set controls_end [expr {$margin_x + 20 * $site_width + ($first_control - 1) * $north_pitch \
  + ($first_data - $first_control + 1) * $port_pitch}]
set lane_span [expr {$response_width * $port_pitch}]
set half_span [expr {($response_width - 1) * $port_pitch / 2}]
set tail_span [expr {([llength $north_pin_order] - $last_data - 1) * $port_pitch}]

# spine
# Between lane 1's gap and lane 2's the spine carries what crosses from the landing strip to the north
# strip (one selected write port, the register bus, the time base and every partition's faults), sized
# by the gap rule. Lanes 1 and 2 centred over their gaps need their middles a lane's span apart.
set spine_crossing [spine_crossing]
set spine_rule [snap [expr {1.1 * $spine_crossing / (0.7 * $gap_capacity)}] $site_width]
set spine_least [snap [expr {$lane_span - ([dict get $gap_widths 1] + [dict get $gap_widths 2]) / 2}] $site_width]
set spine_width [expr {max($spine_rule, $spine_least)}]
puts [format "floorplan: spine %.2f um, %d crossing wires need %.2f um, lanes 1 and 2's pins %.2f um" \
  $spine_width $spine_crossing $spine_rule $spine_least]

# columns and spine, west to east
# Lane 0's gap stands west of the west column and lane 3's east of the east column, lanes 1 and 2
# beside the spine. The 256x64 is not a whole number of sites wide, so each column starts on the site
# grid and the core ends on it, the gaps after them taking the rest.
set x $margin_x
foreach lane {0 1 2 3} {
  if {$lane == 2} {
    set spine_west $x
    set x [expr {$x + $spine_width}]
    set spine_east $x
  }
  set gap [dict get $gap_widths $lane]
  if {$lane % 2 == 0} {
    dict set gap_x $lane $x
    dict set column_x [expr {$lane / 2}] [snap [expr {$x + $gap}] $site_width]
    dict set gap_widths $lane [expr {[dict get $column_x [expr {$lane / 2}]] - $x}]
    set x [expr {[dict get $column_x [expr {$lane / 2}]] + $sram_width}]
  } else {
    dict set gap_x $lane $x
    set x [expr {$x + $gap}]
  }
  dict set gap_centres $lane [expr {[dict get $gap_x $lane] + [dict get $gap_widths $lane] / 2}]
}
set core_width [snap [expr {$x - $margin_x}] $site_width]
dict set gap_widths 3 [expr {$margin_x + $core_width - [dict get $gap_x 3]}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]

# Lanes of cl_rsp_data are set first from the west, then pushed back from the east edge. The last pin
# stands a pitch and a site inside the core's east edge, where the scan flop under it, set down to the
# site grid, still ends inside the core.
set core_east [expr {$margin_x + $core_width}]
set last_pin [expr {$core_east - $port_pitch - $site_width}]
set flop_width [ord::dbu_to_microns [$scan_flop getWidth]]
if {floor(($last_pin - $flop_width / 2 - $margin_x) / $site_width) * $site_width + $margin_x + $flop_width \
    > $core_east + 1e-6} {
  error "floorplan: the register under the last north pin at $last_pin um ends beyond the core"
}
set first_pins {}
set west_limit $controls_end
foreach lane {0 1 2 3} {
  set first [snap [expr {max([dict get $gap_centres $lane] - $half_span, $west_limit)}] $site_width]
  dict set first_pins $lane $first
  set west_limit [expr {$first + $lane_span}]
}
set east_limit [expr {$last_pin - $lane_span - $tail_span + $port_pitch}]
foreach lane {3 2 1 0} {
  set first [expr {min([dict get $first_pins $lane], floor($east_limit / $site_width) * $site_width)}]
  dict set first_pins $lane $first
  set east_limit [expr {$first - $lane_span}]
}
set west_limit $controls_end
foreach lane {0 1 2 3} {
  set first [dict get $first_pins $lane]
  if {$first < $west_limit - 1e-6} {
    error "floorplan: lane $lane of cl_rsp_data does not fit between its neighbours"
  }
  dict set lane_centres $lane [expr {$first + $half_span}]
  set west_limit [expr {$first + $lane_span}]
  puts [format "floorplan: lane %d pins %.2f to %.2f um, middle %.2f um, %.2f um from its gap's middle" $lane \
    $first [expr {$first + $lane_span - $port_pitch}] [dict get $lane_centres $lane] \
    [expr {[dict get $lane_centres $lane] - [dict get $gap_centres $lane]}]]
}

# landing strip
# sized as the released strip, from the nets west of the write select and the cells
set landing_cells [cells_under {u_landing u_select u_fanout}]
set landing_wires [landing_wires]
set landing_height [expr {max([snap [expr {$landing_wires / $horizontal_wires_per_um}] $row_height], \
  [snap [expr {[area_of $landing_cells] / (4 * $partition_width * $channel_density)}] $row_height])}]
puts [format "floorplan: landing strip %.2f um for %d nets and %.0f um2" $landing_height $landing_wires \
  [area_of $landing_cells]]

# north strip
# Along the strip on either side of the spine run the nets from the lookup and the bridge into that
# side's lanes and their bridge words, and west of it also the bus between the two sides of the bridge
# (86), the request (11), the strobe (1) and the faults (8); they set the strip's height. The lookup and
# the core side of the bridge take a region centred on the spine, as wide as their cells and the
# response registers under it need at 55% in the strip less its top two rows, which are kept for the
# port buffers and the tree; it spans at least the spine and both inner gaps.
set north_cells [private_logic [registers_named u_north.u_* {^u_north\.u_lookup\.(request_|cl_req_ready)}] {}]
set west_wires [expr {106 + [north_lane_wires {0 1}]}]
set east_wires [north_lane_wires {2 3}]
set north_wires [expr {max($west_wires, $east_wires)}]
set north_height [snap [expr {$north_wires / $horizontal_wires_per_um}] $row_height]
set region_rows [expr {$north_height - 2 * $row_height}]
proc pinned_registers {west east} {
  set count 0
  foreach lane {0 1 2 3} {
    for {set bit 0} {$bit < $::response_width} {incr bit} {
      set pin_x [expr {[dict get $::lane_centres $lane] - $::half_span + $bit * $::port_pitch}]
      if {$pin_x >= $west && $pin_x <= $east} {
        incr count
      }
    }
  }
  return $count
}
# the response registers under the region widen it, so it is sized again until it holds them
set north_region_width [expr {$spine_east - $spine_west + [dict get $gap_widths 1] + [dict get $gap_widths 2]}]
while 1 {
  set region_west [expr {$spine_centre - $north_region_width / 2}]
  set region_east [expr {$spine_centre + $north_region_width / 2}]
  set pinned [pinned_registers $region_west $region_east]
  set north_area [expr {[area_of $north_cells] + $pinned * $scan_area}]
  set needed [expr {max($north_region_width, \
    [snap [expr {$north_area / ($region_rows * $channel_density) / 2}] $site_width] * 2)}]
  if {$needed == $north_region_width} {
    break
  }
  set north_region_width $needed
}
puts [format "floorplan: north strip %.2f um for %d nets (west %d, east %d), region %.2f x %.2f um for %.0f um2\
  of %d cells with %d response registers under it" $north_height $north_wires $west_wires $east_wires \
  $north_region_width $region_rows $north_area [dict size $north_cells] $pinned]

# die
# The partition row is centred under the columns, to the nearest site, with channels of 39.84 um, the
# widest on the site grid within 40 um, so that every partition's pins lie on the same tracks.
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
puts [format "floorplan: die %.2f = %.2f + %s + 2 x %.2f + %.2f um wide" $die_width [expr {2 * $margin_x}] \
  [join [lmap lane {0 1 2 3} {format %.2f [dict get $gap_widths $lane]}] " + "] $sram_width $spine_width]
puts [format "floorplan: die %.2f = %.2f + %.2f + %.2f + %.2f + %.2f + %.2f um tall" $die_height $margin_y \
  $partition_height [expr {$south_y - $landing_y}] [expr {$strip_y - $south_y}] $north_height $margin_y]
if {$die_width > 2200.0 || $die_height > 1850.0} {
  error "floorplan: the die of $die_width x $die_height um is outside the slot of 2200 x 1850 um"
}

# partition row
set columns_middle [expr {([dict get $column_x 0] + [dict get $column_x 1] + $sram_width) / 2}]
set x [expr {round(($columns_middle - $row_width / 2) / $site_width) * $site_width}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  lappend partition_edges $x [expr {$x + $partition_width}]
  set x [expr {$x + $partition_width + $partition_channel}]
}

# pair columns
dict for {column x} $column_x {
  place_column [expr {2 * $column}] $x $south_y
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
    create_blockage -soft -region [list $gap_west $south [expr {$gap_west + [dict get $gap_widths $lane]}] $north]
  }
  create_blockage -soft -region [list $spine_west $south $spine_east $north]
}

set landing_band [list $landing_y $south_y]
set north_band [list $strip_y $core_top]

# lane selects
# Each lane's select and bridge word sit at its gap's end of the column's upper pair channel, so that
# only the selected 32 wires leave the lane, as narrow as their cells need at 55%.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column_lane [expr {2 * ($lane / 2)}]
  lassign [dict get $select_boxes $column_lane] west south east north
  dict set select_boxes $lane [list $west $south $east $north]
  set width [select_width $lane]
  if {$lane % 2 == 0} {
    set east [expr {$west + $width}]
  } else {
    set west [expr {$east - $width}]
  }
  region_for lane_select$lane [list $west $south $east $north] [dict get $lane_select $lane]
}

# landing buffers
landing_regions

# north strip region
region_for north_spine [list $region_west $strip_y $region_east [expr {$core_top - 2 * $row_height}]] $north_cells
