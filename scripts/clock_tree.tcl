# Arrivals of a top's clk_core at the slow corner: the partitions' clock pins, the trunk's cells, the
# top's own registers, and each spare group's flops once joined to their kept leaf. The joined flops
# are timed in the same session on the placement estimate, since their wires are not routed.
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/lib/wire_rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set out [open $::env(OUT) w]

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]
}

# registers of the top on clk_core, spare flops aside
proc register_arrivals {} {
  set values {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      continue
    }
    if {[string match spare_* [get_full_name $instance]]} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

puts $out "# clk_core at the slow corner, $parasitics parasitics"
puts $out "# partition clock pins: instance arrival_ns"
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsl_partition"} {
    set value [arrival [$inst getName]/clk_core]
    lappend pins $value
    puts $out [format "pin %-14s %7.3f" [$inst getName] $value]
  }
}
lassign [stats $pins] first mean last
puts $out [format "pins %7.3f to %7.3f, %5.0f ps apart" $first $last [expr {1000 * ($last - $first)}]]

puts $out "# trunk cells: instance master arrival_ns at its output"
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match clk_t* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set master [[[$block findInst $inst] getMaster] getName]
  puts $out [format "trunk %-22s %-14s %7.3f" $inst $master [arrival $inst/X]]
}

lassign [stats [register_arrivals]] first mean last count
puts $out [format "registers %d, %7.3f to %7.3f, mean %7.3f, spread %5.0f ps" $count $first $last $mean \
  [expr {1000 * ($last - $first)}]]

# each tap's registers, found by walking up from a register's clock pin to the first trunk cell
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {[string match clk_t* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return [[$driver getMaster] getName]
    }
    set net [$input getNet]
  }
  return none
}
set by_tap {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory] || [string match spare_* [get_full_name $instance]]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $instance]
  if {[catch {tap_of $db_inst} tap]} {
    error "clock tree: no way up from [get_full_name $instance] ($tap)"
  }
  dict lappend by_tap $tap [get_property $pin arrival_max_rise]
}
puts $out "# registers by tap: tap count first_ns mean_ns last_ns"
foreach tap [lsort [dict keys $by_tap]] {
  lassign [stats [dict get $by_tap $tap]] first mean last count
  puts $out [format "tap %-22s %5d %7.3f %7.3f %7.3f" $tap $count $first $mean $last]
}

# each group's flops joined to the leaf that the tree stage kept for them
set joined {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare_leaf]
  if {$property eq "NULL"} {
    continue
  }
  set net [$block findNet [$property getValue]]
  set clock_pin [$inst findITerm CLK]
  $inst setDoNotTouch 0
  [$clock_pin getNet] setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  dict lappend joined $group [$inst getName]
}
if {![dict size $joined]} {
  error "clock tree: no spare flop has a kept leaf"
}
estimate_parasitics -placement
set register_mean [lindex [stats [register_arrivals]] 1]
puts $out [format "# spare groups joined, placement estimate: group flop_arrival_ns register_mean_ns difference_ns"]
set worst 0.0
dict for {group flops} $joined {
  foreach flop $flops {
    set value [arrival $flop/CLK]
    set clock [get_name [lindex [get_property [get_pins $flop/CLK] clocks] 0]]
    set mean [expr {$clock eq "clk_core" ? $register_mean : [lindex [stats [lmap pin \
      [all_registers -clock $clock -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]] 1]}]
    set difference [expr {$value - $mean}]
    set worst [expr {abs($difference) > abs($worst) ? $difference : $worst}]
    puts $out [format "joined %-10s %-18s %7.3f %7.3f %+7.3f" $group $flop $value $mean $difference]
  }
}
puts $out [format "joined flops at most %+.3f ns from their clock's register mean" $worst]
close $out
