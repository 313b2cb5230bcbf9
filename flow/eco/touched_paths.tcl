source flow/lib/load.tcl
source flow/lib/report.tcl
annotate_extracted $build/6_final.spef

# the worst setup and hold slack of the paths through each net that the change touches, at each
# corner, with the constraints of the flow's final report
set touched [open $::env(TOUCHED)]
set out [open $::env(OUT) w]
foreach line [split [read $touched] \n] {
  lassign $line name kind
  if {$name eq "" || $kind eq "open"} {
    continue
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  foreach corner {slow fast} {
    set slacks {}
    foreach side {max min} {
      set path [expr {[llength $net] ? [find_timing_paths -through $net -path_delay $side -corner $corner] : ""}]
      lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "-"}]
    }
    puts $out [join [list $corner $name {*}$slacks] \t]
  }
}
close $touched
close $out
