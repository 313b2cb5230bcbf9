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

# wires that cross the edge of a set of cells: its outputs, and the registers or ports behind its
# inputs, since synthesis has merged a bank's input selects into the logic before them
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

# sizes
# Global routing gives a vertical opening Metal2 and Metal4 at 2.08 tracks per um each, and a strip
# Metal3 and Metal5 at 2.38, less their layer adjustments. Channels beside SRAMs are filled to 55% so
# that the tree and repair fit, between two rows of hard keep-out at each SRAM's pin edge.
set wires_per_um 2.08
set horizontal_wires_per_um 2.38
set channel_density 0.55
set pin_keepout [expr {2 * $row_height}]
set pair_spacing $row_height
set released_column_gap 93.60

# column_gap counts the wires beside the bank columns of the given lanes, sizes the gap to fill 70% of
# its tracks with a tenth more for the clock tree and the chains, and returns the released gap, which
# is kept while its tracks hold the wires
proc column_gap {column_lanes} {
  set capacity [expr {$::wires_per_um * (2.0 - [dict get $::layer_adjustments Metal2] \
    - [dict get $::layer_adjustments Metal4])}]
  set wires 0
  foreach lane $column_lanes {
    set lower [cells_under [list "u_bank$lane." "u_bank[expr {$::lanes + $lane}]."]]
    set lower_wires [crossing_wires $lower]
    set lane_wires [crossing_wires [dict get $::lane_cells $lane]]
    set wires [expr {max($wires, $lower_wires, $lane_wires)}]
    puts "floorplan: lane $lane column, $lower_wires wires beside the lower pair, $lane_wires beside the top SRAM"
  }
  set rule [snap [expr {1.1 * $wires / (0.7 * $capacity)}] $::site_width]
  set usable [expr {0.7 * $::released_column_gap * $capacity}]
  if {$wires > $usable} {
    error "column gap: $wires wires over the $usable tracks of the released gap"
  }
  puts [format "floorplan: column gap held at the released %.2f um (%.2f um by the rule), %d wires on %.0f tracks" \
    $::released_column_gap $rule $wires $usable]
  set ::gap_wires $wires
  return $::released_column_gap
}

# pair_channel_height sizes the pair channels of the given lanes' columns: both banks' registers and
# hold cells, and in the upper pair the lane's select and bridge word
proc pair_channel_height {column_lanes} {
  set height 0.0
  foreach lane $column_lanes {
    foreach pair {0 1} {
      set cells [cells_under [list "u_bank[expr {2 * $pair * $::lanes + $lane}]." \
        "u_bank[expr {(2 * $pair + 1) * $::lanes + $lane}]."]]
      if {$pair == 1} {
        set cells [dict merge $cells [dict get $::lane_select $lane]]
      }
      set area [expr {[area_of $cells] + [hold_area $cells]}]
      set rows [snap [expr {$area / ($::sram_width * $::channel_density)}] $::row_height]
      set height [expr {max($height, $rows + 2 * $::pin_keepout)}]
      puts [format "floorplan: lane %d pair %d, %.0f um2 with hold cells" $lane $pair $area]
    }
  }
  return $height
}

# column_top gives the top of a column that starts at a height. Each pair's lower SRAM is set with its
# top edge on a row boundary, so that both channels hold whole rows; the pairs are at least a row
# apart.
proc column_top {bottom} {
  set top [expr {$bottom - $::pair_spacing}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set channel_bottom [snap [expr {$top + $::pair_spacing + $::sram_height}] $::row_height]
    set top [expr {$channel_bottom + $::pair_channel + $::sram_height}]
  }
  return $top
}

# spine_crossing counts the partition pins whose nets cross from the landing strip to the north strip:
# one selected write port, the register bus, the time base and every partition's faults
proc spine_crossing {} {
  set count 0
  foreach mterm [[[lindex $::partitions 0] getMaster] getMTerms] {
    set name [$mterm getName]
    if {[string match wr_* $name] || [string match reg_* $name] || [string match tb_* $name]} {
      incr count
    } elseif {[string match fault* $name]} {
      incr count [llength $::partitions]
    }
  }
  return $count
}

# landing_wires counts the nets along the landing strip west of the write select: the western
# partitions' write ports, register buses, time base and faults at 1.5 times their count, and one wire
# for every register of the write select that feeds lane 0's column
proc landing_wires {} {
  set nets {}
  foreach inst [lrange $::partitions 0 [expr {[llength $::partitions] / 2 - 1}]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[is_signal $net] && [regexp {^(wr_|reg_|tb_|fault)} [[$iterm getMTerm] getName]]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set sources {}
  dict for {name net} [boundary_nets [dict get $::lane_cells 0]] {
    foreach source [source_registers $net] {
      if {[regexp {^u_(landing|select)} $source]} {
        dict set sources $source 1
      }
    }
  }
  expr {round(1.5 * [dict size $nets]) + [dict size $sources]}
}

# north_lane_wires counts the nets along the north strip into the given lanes: those from the lookup
# and the bridge, and each lane's bridge word
proc north_lane_wires {side_lanes} {
  set sources {}
  set words {}
  foreach lane $side_lanes {
    dict for {name net} [boundary_nets [dict get $::lane_cells $lane]] {
      foreach source [source_registers $net] {
        if {[string match u_north* $source]} {
          dict set sources $source 1
        }
      }
    }
    dict for {name inst} [dict get $::lane_select $lane] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || ![is_signal $net]} {
          continue
        }
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {![dict exists [dict get $::lane_cells $lane] $load_name] \
              && ![dict exists [dict get $::response_registers $lane] $load_name]} {
            dict set words [$net getName] 1
          }
        }
      }
    }
  }
  expr {[dict size $sources] + [dict size $words]}
}

# place_column sets a lane's four SRAMs from a height up, quad 0 MX and quad 1 R0 facing their pair
# channel, then quads 2 and 3 the same, and keeps the upper channel's box for the lane's select
proc place_column {lane x bottom} {
  set top [expr {$bottom - $::pair_spacing}]
  for {set quad 0} {$quad < $::quads} {incr quad 2} {
    set channel_bottom [snap [expr {$top + $::pair_spacing + $::sram_height}] $::row_height]
    foreach pair_quad [list $quad [expr {$quad + 1}]] orientation {MX R0} \
        y [list [expr {$channel_bottom - $::sram_height}] [expr {$channel_bottom + $::pair_channel}]] {
      place_macro -macro_name [[dict get $::banks [expr {$pair_quad * $::lanes + $lane}]] getName] \
        -location [list $x $y] -orientation $orientation -exact
      lappend ::sram_boxes [list $x $y [expr {$x + $::sram_width}] [expr {$y + $::sram_height}] $orientation]
    }
    set top [expr {$channel_bottom + $::pair_channel + $::sram_height}]
  }
  dict set ::select_boxes $lane [list $x [expr {$channel_bottom + $::pin_keepout}] [expr {$x + $::sram_width}] \
    [expr {$channel_bottom + $::pair_channel - $::pin_keepout}]]
}

# macro_keepouts cuts the rows at the SRAM grid's halo of 2 um beside every macro, and 2.2 um above and
# below it: an SRAM's NWell reaches its edge, a cell's reaches 0.39 um beyond its row, and the kit
# wants 1.8 um of PWell between wells of different nets (NW.b1). Each SRAM's pin edge gets two more
# rows, hard, for pin access, and the channels between partitions stay plain.
proc macro_keepouts {} {
  cut_rows -halo_width_x 2.0 -halo_width_y 2.2
  foreach box $::sram_boxes {
    lassign $box west south east north orientation
    if {$orientation eq "MX"} {
      create_blockage -region [list $west $north $east [expr {$north + $::pin_keepout}]]
    } else {
      create_blockage -region [list $west [expr {$south - $::pin_keepout}] $east $south]
    }
  }
  foreach {west east} [lrange $::partition_edges 1 end-1] {
    create_blockage -region [list $west $::partition_y $east $::landing_y]
  }
}

# landing_regions holds each partition's landing buffer over it, at the foot of the strip, so that the
# port's wires go straight up and only the buffer's head runs along the strip to the write select, at
# 40%, because the heads of the buffers farther out pass through them on Metal3 and Metal5
proc landing_regions {} {
  set density 0.4
  set index 0
  foreach {west east} $::partition_edges {
    set cells [private_logic [registers_named "u_landing$index.*"] {}]
    set depth [snap [expr {[area_of $cells] / (($east - $west) * $density)}] $::row_height]
    region_for landing$index [list $west $::landing_y $east [expr {$::landing_y + $depth}]] $cells
    incr index
  }
}

# select_width gives the width that a lane's select needs at 55% over its box's height
proc select_width {lane} {
  lassign [dict get $::select_boxes $lane] west south east north
  snap [expr {[area_of [dict get $::lane_select $lane]] / (($north - $south) * $::channel_density)}] $::site_width
}

# outline makes the die around a core of the given width and top, with the margins
proc outline {core_width core_top} {
  set ::die_width [expr {$core_width + 2 * $::margin_x}]
  set ::die_height [expr {$core_top + $::margin_y}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list $::margin_x $::margin_y [expr {$::margin_x + $core_width}] $core_top]
  puts [format "floorplan: die %.2f x %.2f um, %.2f:1, %.3f mm2" $::die_width $::die_height \
    [expr {$::die_width / $::die_height}] [expr {$::die_width * $::die_height / 1e6}]]
}
