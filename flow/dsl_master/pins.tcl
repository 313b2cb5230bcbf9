source flow/dsl_master/north_pin_order.tcl

# names are placed from first onwards, west to east on the north and south edges and north to south
# on the west edge
proc place_along {names side first pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]
  set position $first
  foreach name $names {
    switch $side {
      north { set location [list $position $top] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$side eq "west" ? $position - $pitch : $position + $pitch}]
  }
  return $position
}

proc centred {centre count pitch} {
  expr {$centre - ($count - 1) * $pitch / 2.0}
}

# north edge
# The bus, the strobe, the request and the response's valid come first from the west, at four sites.
# Each 32-bit lane of cl_rsp_data is centred over the gap that its return climbs through, at eight
# sites so that its response registers fit two rows deep beneath it, and cl_fault follows the last.
set north_pitch [expr {4 * $site_width}]
set lane_pitch [expr {8 * $site_width}]
set first_data [lsearch -exact $north_pin_order {cl_rsp_data[0]}]
set last_data [lsearch -exact $north_pin_order {cl_rsp_data[127]}]
set west_end [place_along [lrange $north_pin_order 0 $first_data-1] north \
  [expr {$margin_x + 20 * $site_width}] $north_pitch Metal4]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [lrange $north_pin_order [expr {$first_data + 32 * $lane}] [expr {$first_data + 32 * $lane + 31}]]
  set first [snap [centred [dict get $lane_centres $lane] 32 $lane_pitch] $site_width]
  if {$first < $west_end} {
    error "north pins: lane $lane starts at $first um, west of the pins before it at $west_end um"
  }
  set west_end [place_along $names north $first $lane_pitch Metal4]
}
place_along [lrange $north_pin_order $last_data+1 end] north [expr {$west_end + 5 * $north_pitch}] \
  $north_pitch Metal4

# south edge
# each partition's encoder pins sit under it, per axis enc_rx, enc_tx, enc_tx_en, axis 0 westmost
set channels [expr {[llength [get_ports {enc_rx[*]}]] / [llength $partitions]}]
set south_pitch [expr {10 * $site_width}]
set axis 0
foreach inst $partitions {
  set names {}
  set sum 0.0
  for {set channel 0} {$channel < $channels} {incr channel} {
    foreach port {enc_rx enc_tx enc_tx_en} {
      lappend names "$port\[$axis\]"
      set box [[$inst findITerm "$port\[$channel\]"] getBBox]
      set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
    incr axis
  }
  set centre [expr {$sum / [llength $names]}]
  place_along $names south [centred $centre [llength $names] $south_pitch] $south_pitch Metal2
}

# west edge
# The bank column takes the west edge up to the landing strip. clk_fabric and the fabric reset and
# chain sit level with the bridge in the north strip; the core clock, reset, test controls and every
# chain of the core domain sit level with the landing strip, which the partitions' scan pins face.
set west_pitch [expr {2 * $row_height}]
set fabric_pins {clk_fabric rst_fabric_n scan_in[3] scan_out[3]}
place_along $fabric_pins west [expr {[lindex $north_band 1] - $row_height}] $west_pitch Metal3

set core_pins {clk_core rst_core_n test_mode scan_en}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [expr {([lindex $landing_band 1] - [lindex $landing_band 0]) / ([llength $core_pins] + 1)}]
set west_pitch [expr {floor($west_pitch / 0.42) * 0.42}]
place_along $core_pins west [expr {[lindex $landing_band 1] - $west_pitch}] $west_pitch Metal3

# port registers
# Every register that drives a north output, or that a north input reaches through at most three
# gates, is held in a region under its interface's pins, so that each port path is a short wire, a
# few gates and one register. A region spans its pins and 20 um beyond, from the top row down, deep
# enough to hold its registers at half density. The top two rows stay outside every region for the
# port buffers and the clock tree, which join no group.
proc is_flop {inst} {
  regexp {_df|_sdf} [[$inst getMaster] getName]
}

proc port_registers {bterm} {
  set found {}
  set walk [list [list [$bterm getNet] 0]]
  while {[llength $walk]} {
    set walk [lassign $walk step]
    lassign $step net depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      if {$output != [$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_flop $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      if {$depth == 3} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] != $output && [is_signal [$next getNet]]} {
          lappend walk [list [$next getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc interface_of {name} {
  if {[regexp {^cl_rsp_data\[(\d+)\]$} $name -> bit]} {
    return lane[expr {$bit / 32}]
  }
  foreach {interface patterns} {ahb {ahb_*} control {sync_strobe cl_req_* cl_rsp_valid} fault {cl_fault*}} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  error "north pins: $name belongs to no interface"
}

set port_pad 20.0
set port_spans {}
set held [dict create]
foreach name $north_pin_order {
  set interface [interface_of $name]
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {![dict exists $port_spans $interface]} {
    dict set port_spans $interface [list $pin_x $pin_x]
    dict set port_cells $interface {}
  }
  lassign [dict get $port_spans $interface] west east
  dict set port_spans $interface [list [expr {min($west, $pin_x)}] [expr {max($east, $pin_x)}]]
  dict for {register inst} [port_registers $bterm] {
    if {![dict exists $held $register] && [$inst getGroup] eq "NULL"} {
      dict set port_cells $interface $register $inst
      dict set held $register $interface
    }
  }
}
set top [expr {$core_top - 2 * $row_height}]
dict for {interface span} $port_spans {
  lassign $span west east
  set west [expr {max($margin_x, $west - $port_pad)}]
  set east [expr {min($margin_x + $core_width, $east + $port_pad)}]
  set registers [dict get $port_cells $interface]
  set depth [snap [expr {max(2 * $row_height, [area_of $registers] / (0.5 * ($east - $west)))}] $row_height]
  region_for port_$interface [list $west [expr {$top - $depth}] $east $top] $registers
}
