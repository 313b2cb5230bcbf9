set site_width 0.48
set row_height 3.78
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc is_register {inst} {
  regexp {_df|_sdf|gcp_} [[$inst getMaster] getName]
}

proc is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# every flop is counted at its scan cell's area, since the swap comes later
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]

proc cell_area {inst} {
  set master [$inst getMaster]
  if {[string match sg13g2_dfrbpq_* [$master getName]]} {
    return $::scan_area
  }
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc area_of {cells} {
  set area 0.0
  foreach inst [dict values $cells] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

# cells by name prefix, macros included
proc cells_under {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# nets that join a set of cells (and macros) to the rest of the design, ports included
proc boundary_nets {cells} {
  set nets {}
  foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_signal $net] || [dict exists $nets [$net getName]]} {
        continue
      }
      set outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![dict exists $cells [[$other getInst] getName]]} {
          set outside 1
        }
      }
      if {$outside} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# private_logic adds to a set of registers the logic that feeds only them; the walk does not pass
# a cell driven from a register whose name matches the stop pattern
proc private_logic {cells stop} {
  set walk [dict values $cells]
  while {[llength $walk]} {
    set walk [lassign $walk inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![is_signal $net]} {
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
          if {![is_signal $pin_net]} {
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
          if {[$pin isOutputSignal] && [llength [$pin_net getBTerms]]} {
            set private 0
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

# the registers that drive a net through logic of at most four levels
proc source_registers {net {depth 4}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [is_signal [$input getNet]]} {
          lappend found {*}[source_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

proc registers_named {pattern {exclusion {^$}}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [is_register $inst] && ![regexp $exclusion $name]} {
      dict set cells $name $inst
    }
  }
  return $cells
}

# region_for makes a placement region over a box in um and puts the cells in its group
proc region_for {name box cells} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $cells] {
    $group addInst $inst
  }
  puts [format "floorplan: region %s, %d cells (%.0f um2) in %.2f x %.2f um" $name [dict size $cells] \
    [area_of $cells] [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# partitions, west to east by name
foreach inst [instances_of dsl_partition] {
  dict set partition_names [$inst getName] $inst
}
set partitions [lmap name [lsort -dictionary [dict keys $partition_names]] {dict get $partition_names $name}]
set partition_width [width_of [lindex $partitions 0]]
set partition_height [height_of [lindex $partitions 0]]

# banks by the number in their instance name; bank b is word b of its quad b / 4, so it returns on
# lane b mod 4
set banks [dict create]
foreach inst [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] {
  regexp {u_bank(\d+)\.} [$inst getName] -> bank
  dict set banks $bank $inst
}
set sram_width [width_of [dict get $banks 0]]
set sram_height [height_of [dict get $banks 0]]
set lanes 4
set quads [expr {[dict size $banks] / $lanes}]

# lane cells
# A lane holds its four banks' command, write-data and read-data registers, and the four-way select
# of its return with the response registers' private logic, which stops at the shared select flags.
# The bridge's word registers of the lane and their select go with it.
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
  set lane_banks {}
  for {set quad 0} {$quad < $quads} {incr quad} {
    lappend lane_banks "u_bank[expr {$quad * $lanes + $lane}]."
  }
  dict set lane_cells $lane [dict merge [cells_under $lane_banks] $select]
}

# hold delay cells
# Every SRAM input driven from a register needs one or two delay cells at the slow corner, so each
# is counted at 1.5 of sg13g2_dlygate4sd3_1.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {1.5 * [ord::dbu_to_microns [$delay_cell getWidth]] * [ord::dbu_to_microns [$delay_cell getHeight]]}]
proc hold_area {cells} {
  set inputs 0
  foreach inst [dict values $cells] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![is_signal $net]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [is_register [$driver getInst]]} {
          incr inputs
        }
      }
    }
  }
  expr {$inputs * $::delay_area}
}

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
proc crossing_wires {cells} {
  set sources {}
  set outputs 0
  dict for {name net} [boundary_nets $cells] {
    set driven_inside 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]]} {
        set driven_inside 1
      }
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
      if {![dict exists $cells $source]} {
        dict set sources $source 1
      }
    }
  }
  expr {[dict size $sources] + $outputs}
}

set wires_per_um 2.08
set gap_capacity [expr {$wires_per_um * (2.0 - [dict get $layer_adjustments Metal2] \
  - [dict get $layer_adjustments Metal4])}]
set column_lanes [list 0 [expr {$lanes - 1}]]
set gap_wires 0
foreach lane $column_lanes {
  set lower [cells_under [list "u_bank$lane." "u_bank[expr {$lanes + $lane}]."]]
  set lower_wires [crossing_wires $lower]
  set lane_wires [crossing_wires [dict get $lane_cells $lane]]
  set gap_wires [expr {max($gap_wires, $lower_wires, $lane_wires)}]
  puts "floorplan: lane $lane column, $lower_wires wires beside the lower pair, $lane_wires beside the top SRAM"
}
set column_gap [snap [expr {1.1 * $gap_wires / (0.7 * $gap_capacity)}] $site_width]

# The outline is held at release 1.0's. Revision 3's synthesis puts up to 237 wires beside a column's
# top SRAM, where the released gap was sized for 216 by the rule above, so the released gap is kept
# while its wires fill no more than the 70% of its tracks to which the gaps are sized, wider or
# narrower than the rule's.
set released_column_gap 93.60
set usable [expr {0.7 * $released_column_gap * $gap_capacity}]
if {$gap_wires > $usable} {
  error "column gap: $gap_wires wires over the $usable tracks of the released gap"
}
puts [format "floorplan: column gap held at the released %.2f um (%.2f um by the rule), %d wires on %.0f tracks" \
  $released_column_gap $column_gap $gap_wires $usable]
set column_gap $released_column_gap

# pair channel
# A pair channel holds both banks' registers, their hold delay cells and, in the upper pair, the
# lane's select and bridge word, at 55% so that the tree and repair fit, between two rows of hard
# keep-out at each SRAM's pin edge.
set channel_density 0.55
set pin_keepout [expr {2 * $row_height}]
set pair_channel 0.0
foreach lane $column_lanes {
  foreach pair {0 1} {
    set cells [cells_under [list "u_bank[expr {2 * $pair * $lanes + $lane}]." \
      "u_bank[expr {(2 * $pair + 1) * $lanes + $lane}]."]]
    if {$pair == 1} {
      set cells [dict merge $cells [dict get $lane_select $lane]]
    }
    set area [expr {[area_of $cells] + [hold_area $cells]}]
    set height [snap [expr {$area / ($sram_width * $channel_density)}] $row_height]
    set pair_channel [expr {max($pair_channel, $height + 2 * $pin_keepout)}]
    puts [format "floorplan: lane %d pair %d, %.0f um2 with hold cells" $lane $pair $area]
  }
}
# Each pair's lower SRAM is set with its top edge on a row boundary, so that both channels hold whole
# rows; the pairs are at least a row apart.
set pair_spacing $row_height
proc column_top {bottom} {
  set top [expr {$bottom - $::pair_spacing}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set channel_bottom [snap [expr {$top + $::pair_spacing + $::sram_height}] $::row_height]
    set top [expr {$channel_bottom + $::pair_channel + $::sram_height}]
  }
  return $top
}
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
set partition_pins [[[lindex $partitions 0] getMaster] getMTerms]
set spine_crossing 0
foreach mterm $partition_pins {
  set name [$mterm getName]
  if {[string match wr_* $name] || [string match reg_* $name] || [string match tb_* $name]} {
    incr spine_crossing
  } elseif {[string match fault* $name]} {
    incr spine_crossing [llength $partitions]
  }
}
set spine_width [snap [expr {1.7 * $spine_crossing / $wires_per_um}] $site_width]
set block_width [expr {4 * $sram_width + 2 * $inner_gap + $spine_width}]

# The bank channel holds the eight banks' registers and hold cells and both lanes' selects. Along it
# run, from the spine into each half, the nets of that half's lane on Metal3 and Metal5, 2.38 per um
# with half the tracks usable.
set horizontal_wires_per_um 2.38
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
set landing_nets {}
foreach inst [lrange $partitions 0 [expr {[llength $partitions] / 2 - 1}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal $net] && [regexp {^(wr_|reg_|tb_|fault)} [[$iterm getMTerm] getName]]} {
      dict set landing_nets [$net getName] 1
    }
  }
}
set write_sources {}
dict for {name net} [boundary_nets [dict get $lane_cells 0]] {
  foreach source [source_registers $net] {
    if {[regexp {^u_(landing|select)} $source]} {
      dict set write_sources $source 1
    }
  }
}
set write_nets [dict size $write_sources]
set landing_wires [expr {round(1.5 * [dict size $landing_nets]) + $write_nets}]

# north strip
# The lookup and the core side of the bridge are held in the strip over the spine, in twice its width,
# where their commands turn down to the banks, with the logic that feeds only their registers. The
# control-loop request registers stay at their pins. Along the strip, west of the spine, run the bus
# between the two sides of the bridge (86), the request (11), the strobe (1) and the faults (8), and
# lane 0's nets from the lookup and the bridge and its bridge word on their way to its column.
set north_cells [private_logic [registers_named u_north.u_* {^u_north\.u_lookup\.(request_|cl_req_ready)}] {}]
set north_region_width [expr {2 * $spine_width}]
set north_sources {}
dict for {name net} [boundary_nets [dict get $lane_cells 0]] {
  foreach source [source_registers $net] {
    if {[string match u_north* $source]} {
      dict set north_sources $source 1
    }
  }
}
set bridge_word {}
dict for {name inst} [dict get $lane_select 0] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || ![is_signal $net]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {![dict exists [dict get $lane_cells 0] $load_name] \
          && ![dict exists [dict get $response_registers 0] $load_name]} {
        dict set bridge_word [$net getName] 1
      }
    }
  }
}
set north_wires [expr {106 + [dict size $north_sources] + [dict size $bridge_word]}]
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
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_top + $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
puts [format "floorplan: die %.2f x %.2f um, %.2f:1, %.3f mm2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}]]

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
  set top [expr {$partition_y - $pair_spacing}]
  for {set quad 0} {$quad < $quads} {incr quad 2} {
    set channel_bottom [snap [expr {$top + $pair_spacing + $sram_height}] $row_height]
    foreach pair_quad [list $quad [expr {$quad + 1}]] orientation {MX R0} \
        y [list [expr {$channel_bottom - $sram_height}] [expr {$channel_bottom + $pair_channel}]] {
      place_macro -macro_name [[dict get $banks [expr {$pair_quad * $lanes + $lane}]] getName] \
        -location [list $x $y] -orientation $orientation -exact
      lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}] $orientation]
    }
    set top [expr {$channel_bottom + $pair_channel + $sram_height}]
  }
  # the upper pair's channel takes the lane's select
  dict set select_boxes $lane [list $x [expr {$channel_bottom + $pin_keepout}] [expr {$x + $sram_width}] \
    [expr {$channel_bottom + $pair_channel - $pin_keepout}]]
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
# Rows stop at the SRAM grid's halo of 2 um beside every macro, and 2.2 um above and below it: an SRAM's
# NWell reaches its edge, a cell's reaches 0.39 um beyond its row, and the kit wants 1.8 um of PWell
# between wells of different nets (NW.b1). Each SRAM's pin edge gets two more rows, hard, for pin access.
cut_rows -halo_width_x 2.0 -halo_width_y 2.2
foreach box $sram_boxes {
  lassign $box west south east north orientation
  if {$orientation eq "MX"} {
    create_blockage -region [list $west $north $east [expr {$north + $pin_keepout}]]
  } else {
    create_blockage -region [list $west [expr {$south - $pin_keepout}] $east $south]
  }
}

# the channels between partitions stay plain
foreach {west east} [lrange $partition_edges 1 end-1] {
  create_blockage -region [list $west $partition_y $east $landing_y]
}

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
  set width [snap [expr {[area_of [dict get $lane_select $lane]] / (($north - $south) * $channel_density)}] \
    $site_width]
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
# Each partition's landing buffer is held over it, at the foot of the strip, so that the port's wires
# go straight up and only the buffer's head runs along the strip to the write select. The buffers are
# held at 40%, because the heads of the buffers farther out pass through them on Metal3 and Metal5.
set landing_density 0.4
set partition_index 0
foreach {west east} $partition_edges {
  set cells [private_logic [registers_named "u_landing$partition_index.*"] {}]
  set depth [snap [expr {[area_of $cells] / (($east - $west) * $landing_density)}] $row_height]
  region_for landing$partition_index [list $west $landing_y $east [expr {$landing_y + $depth}]] $cells
  incr partition_index
}

# north strip region
# its top two rows stay outside it for the port buffers and the clock tree, which join no group
region_for north_spine [list [expr {$spine_centre - $north_region_width / 2}] $strip_y \
  [expr {$spine_centre + $north_region_width / 2}] [expr {$core_top - 2 * $row_height}]] $north_cells
