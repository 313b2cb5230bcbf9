# ports of a bus in bit order
proc bits {pattern} {
  set indexed {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend indexed [list $index $name]
  }
  lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# north edge, west to east
# control first, then the buses that go on to the top's spine; the write data is in bit order
set north {}
foreach pattern {clk_core rst_core_n scan_en scan_in[*] scan_out[*] tb_sync tb_time[*] reg_sel reg_write
                 reg_addr[*] reg_wdata[*] reg_rdata[*] fault[*] wr_valid wr_ready wr_addr[*] wr_mask[*]
                 wr_data[*]} {
  lappend north {*}[bits $pattern]
}
# the widest whole number of Metal4 tracks at which every north pin fits the edge
set pitch [expr {floor($die_width / [llength $north] / 0.48) * 0.48}]
set x [expr {round(($die_width - ([llength $north] - 1) * $pitch) / 2 / 0.48) * 0.48}]
foreach pin $north {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# south edge, each channel's pins under its half
set pitch 2.40
set channels [llength [get_ports {enc_rx[*]}]]
for {set channel 0} {$channel < $channels} {incr channel} {
  set centre [expr {($channel + 0.5) * $die_width / $channels}]
  set x [expr {round(($centre - $pitch) / 0.48) * 0.48}]
  foreach pin [list enc_rx\[$channel\] enc_tx\[$channel\] enc_tx_en\[$channel\]] {
    place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
