set site_width 0.48
set row_height 3.78

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# partitions, west to east by name
foreach inst [instances_of dsl_partition] {
  dict set partition_names [$inst getName] $inst
}
set partitions [lmap name [lsort -dictionary [dict keys $partition_names]] {dict get $partition_names $name}]
set partition_width [width_of [lindex $partitions 0]]
set partition_height [height_of [lindex $partitions 0]]

# banks by the number in their instance name
set banks [dict create]
foreach inst [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] {
  regexp {(\d+)\D*$} [$inst getName] -> bank
  dict set banks [scan $bank %d] $inst
}
set sram_width [width_of [dict get $banks 0]]
set sram_height [height_of [dict get $banks 0]]

# crossing widths
# Metal2 and Metal4 give 2.08 tracks per um between the SRAMs, and half of them are counted usable,
# so a gap carries 2.08 wires per um of its width. The south row is crossed in the spine by one
# selected write port, the register bus, the time base and every partition's faults, counted from
# the partition's pins: 142 + 74 + 33 + 8 = 257 wires. The placed top showed 1.7 times as many nets
# crossing the south row, the rest being the clock tree, the scan chains, the reset and scan-enable
# trees and repair buffers, so the spine is sized for that: 437 wires, 210 um. The north row's spine
# traffic (control-loop command, bridge, register bus, time base, faults, index update) is about
# 220 wires, because each lane's return climbs through the gap inside its own block: 32 wires. In
# the south row the same gap carries 38 to 40 wires in the placed top, the write words and scan chains
# of its block's banks that do not reach the spine, so every gap is sized for 1.3 times the return.
set wires_per_um 2.08
set partition_pins [[[lindex $partitions 0] getMaster] getMTerms]
set south_crossing 0
foreach mterm $partition_pins {
  set name [$mterm getName]
  if {[string match wr_* $name] || [string match reg_* $name] || [string match tb_* $name]} {
    incr south_crossing
  } elseif {[string match fault* $name]} {
    incr south_crossing [llength $partitions]
  }
}
set lane_wires [expr {[llength [get_ports {cl_rsp_data[*]}]] / 4}]
set spine_width [snap [expr {1.7 * $south_crossing / $wires_per_um}] $site_width]
set lane_gap [snap [expr {1.3 * $lane_wires / $wires_per_um}] $site_width]
set pair_gap $lane_gap
puts "floorplan: spine $spine_width um for $south_crossing wires, lane gap $lane_gap um for $lane_wires wires"

# band areas
# each band is sized for the modules it holds, every flop at its scan cell's area since the swap comes
# later; logic that synthesis left unnamed is shared out in proportion to the named cells
set band_modules {
  landing {u_landing* u_select* u_fanout*}
  channel {u_bank* u_lanes.lane_select* u_lanes.valid_pipe* u_lanes.zero_* u_lanes.quad_* u_lanes.bridge_lane*}
  north {u_north* u_lanes.cl_rsp_* u_bridge_fabric*}
}
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]

proc is_register {inst} {
  regexp {_df|_sdf|gcp_} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  if {[string match sg13g2_dfrbpq_* [$master getName]]} {
    return $::scan_area
  }
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set band_area [dict create landing 0.0 channel 0.0 north 0.0 unnamed 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [cell_area $inst]
  set band unnamed
  dict for {name patterns} $band_modules {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set band $name
      }
    }
  }
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}
set named [expr {[dict get $band_area landing] + [dict get $band_area channel] + [dict get $band_area north]}]
set share [expr {1.0 + [dict get $band_area unnamed] / $named}]

# cells held over the spine
# The placer pulls the lookup, the core side of the bridge and the time base into the bank channel,
# where their commands fan out to the banks. A region holds them in the north strip over the spine,
# where their buses turn down into it, with the logic that feeds only their registers. held_cells
# gives the registers whose names match the pattern and not the exclusion, and that logic; its walk
# does not pass a cell driven from a register whose name matches the stop pattern.
proc held_cells {pattern exclusion stop} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [is_register $inst] && ![regexp $exclusion $name]} {
      dict set cells $name $inst
    }
  }
  set walk [dict values $cells]
  while {[llength $walk]} {
    set walk [lassign $walk inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $cells [$source getName]] \
            || [[$source getMaster] isBlock] || [is_register $source]} {
          continue
        }
        set private 1
        foreach pin [$source getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL"} {
            continue
          }
          foreach other [$pin_net getITerms] {
            set name [[$other getInst] getName]
            if {[$pin isOutputSignal] && [$other isInputSignal] && ![dict exists $cells $name]} {
              set private 0
            }
            if {[$pin isInputSignal] && [$other isOutputSignal] && [string match $stop $name]} {
              set private 0
            }
          }
        }
        if {$private} {
          dict set cells [$source getName] $source
          lappend walk $source
        }
      }
    }
  }
  return $cells
}

# the north strip's registers at the pins (control-loop request, strobe, faults) stay at their pins,
# and the select of the lanes' bridge words stays in the bank channel, so that one word climbs the spine
set north_cells [held_cells u_north.* {^u_north\.(u_lookup\.request_|strobe|cl_fault)} u_lanes.bridge_lane*]
set north_area 0.0
foreach inst [dict values $north_cells] {
  set north_area [expr {$north_area + [cell_area $inst]}]
}

# band heights
# A band must hold its cells at 55%, which leaves room for the tree and repair, and carry the buses
# that run along it to the spine on Metal3 and Metal5, 2.38 wires per um with half the tracks usable.
# West of the spine the landing strip carries the write ports, register buses and faults of the
# western partitions, counted from their pins. The global routes showed 1.5 times as many wires at
# the spine's edges (660 against 428), the rest being the clock, scan and reset trees and the eastern
# landing buffers that the placer puts beside the spine, so the strip is sized for that.
# The bank channel was sized for the read words of eight banks on their way to the bridge (256), two
# lanes' write words (64), the bridge's word and mask (64) and the rows and enables (about 40). The
# bridge now takes its word from a register in each lane block, and the global routes show at most
# 374 wires along the channel, so the 424 are kept as margin. It also keeps 38,000 um2 for the hold
# delay cells at the SRAM inputs and a pin keep-out on each side.
# The north strip holds the cells over the spine in twice the spine's width, centred on it, so that
# their buses to the banks turn down the spine and leave the lane gaps to the returns; two rows above
# them are kept for the port buffers and the clock tree. Along the strip run the bus between the two
# sides of the bridge from the fabric side at the west end (86), the control-loop request and ready
# from their pins beside it (11), the strobe (1) and the faults to their pins at the east end (8).
set band_density 0.55
set horizontal_wires_per_um 2.38
set hold_cells 38000.0
set pin_keepout [expr {2 * $row_height}]
set memory_width [expr {8 * $sram_width + 4 * $lane_gap + 2 * $pair_gap + $spine_width}]
proc band_height {area wires} {
  set height [expr {max($area / ($::memory_width * $::band_density), $wires / $::horizontal_wires_per_um)}]
  expr {max(8 * $::row_height, [snap $height $::row_height])}
}
set landing_nets {}
foreach inst [lrange $partitions 0 [expr {[llength $partitions] / 2 - 1}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^(wr_|reg_|tb_|fault)} [[$iterm getMTerm] getName]]} {
      lappend landing_nets [$net getName]
    }
  }
}
set landing_wires [llength [lsort -unique $landing_nets]]
set channel_wires 424
set north_wires 106
set north_region_width [expr {2 * $spine_width}]
set landing_height [band_height [expr {[dict get $band_area landing] * $share}] [expr {1.5 * $landing_wires}]]
set channel_height [expr {[band_height [expr {[dict get $band_area channel] * $share + $hold_cells}] \
  $channel_wires] + 2 * $pin_keepout}]
set north_height [expr {max([band_height 0 $north_wires], \
  [snap [expr {$north_area / ($north_region_width * $band_density)}] $row_height] + 2 * $row_height)}]
puts [format "floorplan: bands of %.0f, %.0f and %.0f um2 and %d, %d and %d wires (landing, channel, north),\
  %.2f, %.2f and %.2f um tall" [expr {[dict get $band_area landing] * $share}] \
  [expr {[dict get $band_area channel] * $share}] $north_area \
  $landing_wires $channel_wires $north_wires $landing_height $channel_height $north_height]

# die
# the memory band is eight SRAMs, four lane gaps, two gaps between lane blocks and the spine; the
# partition row is four partitions with channels of at most 40 um; the die takes the wider of the two
set partition_row_width [expr {4 * $partition_width + 3 * 40.0}]
set core_width [snap [expr {max($memory_width, $partition_row_width)}] $site_width]
set margin_x [expr {60 * $site_width}]
set margin_y [expr {2 * $row_height}]

set partition_y $margin_y
set landing_y [expr {$partition_y + $partition_height}]
set south_y [snap [expr {$landing_y + $landing_height}] $row_height]
set channel_y [snap [expr {$south_y + $sram_height}] $row_height]
set north_y [expr {$channel_y + $channel_height}]
set strip_y [snap [expr {$north_y + $sram_height}] $row_height]
set core_top [expr {$strip_y + $north_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_top + $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
puts [format "floorplan: die %.2f x %.2f um, partition row %.2f um, memory band %.2f um" \
  $die_width $die_height $partition_row_width $memory_width]

# partition row
set channel [expr {min(40.0, ($core_width - 4 * $partition_width) / 3)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set x [snap [expr {$margin_x + ($core_width - 4 * $partition_width - 3 * $channel) / 2}] $site_width]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  lappend partition_edges $x [expr {$x + $partition_width}]
  set x [expr {$x + $partition_width + $channel}]
}
puts "floorplan: partition channels $channel um"

# memory band
# lane j's banks j, 4+j (south row) and 8+j, 12+j (north row) form a 2x2 block under the pins of
# cl_rsp_data[32j+31:32j]; quads 0 and 2 take the block's west column
set x [snap [expr {$margin_x + ($core_width - $memory_width) / 2}] $site_width]
for {set column 0} {$column < 8} {incr column} {
  set lane [expr {$column / 2}]
  set quad [expr {$column % 2}]
  place_macro -macro_name [[dict get $banks [expr {4 * $quad + $lane}]] getName] \
    -location [list $x $south_y] -orientation MX -exact
  place_macro -macro_name [[dict get $banks [expr {4 * ($quad + 2) + $lane}]] getName] \
    -location [list $x $north_y] -orientation R0 -exact
  lappend column_edges $x [expr {$x + $sram_width}]
  set x [expr {$x + $sram_width}]
  if {$quad == 0} {
    lappend lane_centres [expr {$x + $lane_gap / 2}]
    set x [expr {$x + $lane_gap}]
  } elseif {$column == 3} {
    set spine_centre [expr {$x + $spine_width / 2}]
    set x [expr {$x + $spine_width}]
  } elseif {$column < 7} {
    set x [expr {$x + $pair_gap}]
  }
}
foreach inst [concat $partitions [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# rows are cut half a lane gap beside every macro, which leaves no row between two SRAMs but in the
# spine; the SRAMs' pin edges get two more rows, hard, for pin access
cut_rows -halo_width_x [expr {$lane_gap / 2}] -halo_width_y 0.6
foreach {west east} $column_edges {
  create_blockage -region [list $west [expr {$south_y + $sram_height}] $east [expr {$channel_y + $pin_keepout}]]
  create_blockage -region [list $west [expr {$north_y - $pin_keepout}] $east $north_y]
}

# soft blockages keep global placement out of the spine, the lane gaps and the band's ends, and still
# let repair put buffers there
foreach y [list $south_y $north_y] {
  set edges [concat $margin_x $column_edges [expr {$margin_x + $core_width}]]
  foreach {west east} $edges {
    if {$east - $west > 1.0} {
      create_blockage -soft -region [list $west $y $east [expr {$y + $sram_height}]]
    }
  }
}

# the channels between partitions stay plain
foreach {west east} [lrange $partition_edges 1 end-1] {
  create_blockage -region [list $west $partition_y $east $landing_y]
}

set landing_band [list $landing_y $south_y]
set channel_band [list $channel_y $north_y]
set north_band [list $strip_y $core_top]

# north strip region
# the region keeps all other cells out of it, and its top two rows stay outside it for the port
# buffers and the clock tree, which join no group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_region [odb::dbRegion_create $block north_spine]
set box [list [expr {$spine_centre - $north_region_width / 2}] $strip_y \
  [expr {$spine_centre + $north_region_width / 2}] [expr {$core_top - 2 * $row_height}]]
odb::dbBox_create $north_region {*}[lmap value $box {expr {round($value * $dbu)}}]
set north_group [odb::dbGroup_create $north_region north_spine]
foreach inst [dict values $north_cells] {
  $north_group addInst $inst
}
puts [format "floorplan: %d cells (%.0f um2) over the spine in the north strip" [dict size $north_cells] \
  $north_area]
