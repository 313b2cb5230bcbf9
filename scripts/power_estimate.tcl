# The router's power estimate of a placed or clocked database at the typical corner, with the activity
# of a sign-off power run of the workload in place of the default. The activity names pins of the
# final netlist; a pin that a later repair renamed or added takes the activity propagated to it.
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# one corner only, so the platform's wire values stand in for the flow's fit by corner
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# activity, in transitions a second and the share of time high
# only the file's table is read; its own way of applying it is left aside
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
foreach line [split [read $file] \n] {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
set annotated 0
set missing 0
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) rate duty
  set name [string map {\\ {}} $key]
  set dot [string last . $name]
  set pins {}
  if {$dot > 0} {
    set pins [get_pins -quiet "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
  }
  if {[llength $pins]} {
    set_power_activity -pins $pins -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  } elseif {[llength [set ports [get_ports -quiet $name]]]} {
    set_power_activity -input_ports $ports -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}

set file [open $::env(OUT) w]
puts $file "# [file tail $::env(DATABASE)], activity of $::env(ACTIVITY): $annotated pins set, $missing not in this netlist"
close $file
report_power >> $::env(OUT)
puts "estimate: $annotated pins set, $missing not found"
