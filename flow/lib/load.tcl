set level $::env(LEVEL)
# the module that the level lays out, whose constraints it reads
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS_ALL) $::env(EXTRA_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS_ALL) $::env(EXTRA_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# design
if {$::env(STAGE) eq "floorplan"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $design
} else {
  read_db $build/$::env(PREVIOUS_DB).odb
}
source flow/$level/setup.tcl
if {$::env(STAGE) ne "floorplan"} {
  set_routing_layers -signal $signal_layers
}

# constraints
set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan place cts}}]
proc read_constraints {} {
  read_sdc constraints/$::design.func.sdc
  # shift paths must see hold repair, so the scan controls are released here
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# wire estimates
# The platform's values hold for the layers that no signal uses; the fit to both levels' extraction
# replaces them on the others, for each corner, and puts the technology LEF's via resistance back.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/lib/wire_rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
