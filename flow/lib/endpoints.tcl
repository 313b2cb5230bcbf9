set level $::env(LEVEL)
# the module that the level lays out, whose constraints it reads
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One mode and one corner are timed in a session, as in sign-off, because a generated clock's
# latency mixes the corners when several are loaded.
define_corners $corner
set kind [string toupper $corner]
foreach lib [concat $::env(${kind}_LIBS_ALL) $::env(EXTRA_${kind}_LIBS)] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# the mode's own constraints, with their case analysis, and the budgets counted behind the tree
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# every endpoint's worst slack, one line each
set slacks {}
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 5
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> pin slack]} {
      set key [list $side [string map {\\ ""} $pin]]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
}
if {[dict size $slacks] == 0} {
  error "endpoints: no endpoint reported for $mode at $corner"
}

set file [open $build/reports/final_endpoints/$mode.$corner.tsv w]
puts $file [join {side slack pin} \t]
dict for {key slack} $slacks {
  lassign $key side pin
  puts $file [join [list $side $slack $pin] \t]
}
close $file
puts [format "flow: final %s %s setup %.3f hold %.3f endpoints %d" $mode $corner \
  [worst_slack -max] [worst_slack -min] [dict size $slacks]]
