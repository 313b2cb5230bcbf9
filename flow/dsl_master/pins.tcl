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
# The bus comes first from the west at four sites. The strobe, the request and the response's valid
# follow at sixteen, and each 32-bit lane of cl_rsp_data is centred over the gap that its return climbs
# through, also at sixteen, so that every port register fits in four rows under its own pins.
set north_pitch [expr {4 * $site_width}]
set port_pitch [expr {16 * $site_width}]
set first_control [lsearch -exact $north_pin_order sync_strobe]
set first_data [lsearch -exact $north_pin_order {cl_rsp_data[0]}]
set last_data [lsearch -exact $north_pin_order {cl_rsp_data[127]}]
set west_end [place_along [lrange $north_pin_order 0 $first_control-1] north \
  [expr {$margin_x + 20 * $site_width}] $north_pitch Metal4]
set west_end [place_along [lrange $north_pin_order $first_control $first_data-1] north \
  [expr {$west_end - $north_pitch + $port_pitch}] $port_pitch Metal4]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [lrange $north_pin_order [expr {$first_data + 32 * $lane}] [expr {$first_data + 32 * $lane + 31}]]
  set first [snap [centred [dict get $lane_centres $lane] 32 $port_pitch] $site_width]
  if {$first < $west_end} {
    error "north pins: lane $lane starts at $first um, west of the pins before it at $west_end um"
  }
  set west_end [place_along $names north $first $port_pitch Metal4]
}
place_along [lrange $north_pin_order $last_data+1 end] north $west_end $port_pitch Metal4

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
# gates, is placed under its pins before global placement and kept there, so that each port path is a
# short wire, a few gates and one register. A register goes under the mean position of its pins, in
# the row below the top two (kept for the port buffers and the clock tree) where it lands nearest, at
# the width of its scan twin, which the swap puts in next.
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

set port_pins {}
foreach name $north_pin_order {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict for {register inst} [port_registers $bterm] {
    if {[$inst getGroup] eq "NULL"} {
      dict lappend port_pins $register $pin_x
    }
  }
}
set targets {}
dict for {register xs} $port_pins {
  lappend targets [list $register [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}

set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set row_ends {}
foreach target [lsort -real -index 1 $targets] {
  lassign $target register centre
  set inst [$block findInst $register]
  set twin [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} [[$inst getMaster] getName]]]
  set width [ord::dbu_to_microns [$twin getWidth]]
  set best {}
  for {set row 0} {$row < 16} {incr row} {
    set y [expr {$core_top - (3 + $row) * $row_height}]
    set x [expr {floor(($centre - $width / 2 - $margin_x) / $site_width) * $site_width + $margin_x}]
    if {[dict exists $row_ends $row]} {
      set x [expr {max($x, [dict get $row_ends $row])}]
    }
    set cost [expr {abs($x + $width / 2 - $centre) + $row * $row_height}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $row $x $y]
    }
  }
  lassign $best cost row x y
  dict set row_ends $row [expr {$x + $width}]
  set row_db [dict get $rows [expr {round($y * $dbu)}]]
  $inst setOrient [$row_db getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
puts "floorplan: [llength $targets] port registers placed under their pins"
