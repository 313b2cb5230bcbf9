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
# the bus, the strobe and the request come first from the west; each 32-bit lane of cl_rsp_data sits
# over the gap that its return climbs through, and cl_fault follows the last lane
set north_pitch [expr {4 * $site_width}]
set first_data [lsearch -exact $north_pin_order {cl_rsp_data[0]}]
set last_data [lsearch -exact $north_pin_order {cl_rsp_data[127]}]
set west_end [place_along [lrange $north_pin_order 0 $first_data-1] north \
  [expr {$margin_x + 20 * $site_width}] $north_pitch Metal4]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [lrange $north_pin_order [expr {$first_data + 32 * $lane}] [expr {$first_data + 32 * $lane + 31}]]
  set first [centred [lindex $lane_centres $lane] 32 $north_pitch]
  if {$first < $west_end} {
    error "north pins: lane $lane starts at $first um, west of the pins before it at $west_end um"
  }
  set west_end [place_along $names north $first $north_pitch Metal4]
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
# clk_fabric and the fabric reset and chain sit level with the bridge in the north strip, the core
# clock, reset and test controls level with the bank channel, and the partitions' chains level with
# the landing strip that their scan pins face
set west_pitch [expr {2 * $row_height}]
set fabric_pins {clk_fabric rst_fabric_n scan_in[3] scan_out[3]}
place_along $fabric_pins west [expr {[lindex $north_band 1] - $row_height}] $west_pitch Metal3

set core_pins {clk_core rst_core_n test_mode scan_en}
for {set chain 0} {$chain < 3} {incr chain} {
  lappend core_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [expr {([lindex $channel_band 0] + [lindex $channel_band 1]) / 2}]
place_along $core_pins west [expr {$centre + ([llength $core_pins] - 1) * $west_pitch / 2}] \
  $west_pitch Metal3

set partition_pins {}
for {set chain 4} {$chain < 20} {incr chain} {
  lappend partition_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [expr {([lindex $landing_band 1] - [lindex $landing_band 0]) / ([llength $partition_pins] + 1)}]
set west_pitch [expr {floor($west_pitch / 0.42) * 0.42}]
place_along $partition_pins west [expr {[lindex $landing_band 1] - $west_pitch}] $west_pitch Metal3
