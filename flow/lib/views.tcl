set level $::env(LEVEL)
# the module that the level lays out, whose constraints it reads
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session: with several loaded, every view gets the slow clock-to-output
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
# the parent drives the ports with its own cells, so the view is timed without the driving cells
set source [open constraints/$design.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set constraints [open $build/${level}_views.sdc w]
puts $constraints [join $lines \n]
close $constraints
set ::clock_tree_built 1
read_sdc $build/${level}_views.sdc
set_propagated_clock [all_clocks]
# typical takes the unscaled extraction that the corners are scaled from, since sign-off's typical
# corner reads the same rules at their nominal capacitance
read_spef $build/${level}_[dict get {slow slow fast fast typ nominal} $corner].spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
