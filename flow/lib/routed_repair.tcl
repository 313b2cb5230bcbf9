# A round of repair on the routed layout, timed on the corners' extraction. Only the nets whose pins
# were added, resized or moved are routed again.
annotate_extracted $build/5_route_repair.spef
remove_fillers

# pins of every signal net, with where their cells stand
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# nets whose pins changed or moved
set touched 0
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr touched
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "flow: routed repair %d nets routed again" $touched]
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/eco_route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $reports/eco_antenna.rpt
