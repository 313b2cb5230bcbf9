source flow/lib/parasitics.tcl

proc report_stage {stage} {
  set ::stage $stage
  set file $::reports/$stage.rpt
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "flow: %s %s setup %.3f hold %.3f" $stage $corner $setup $hold]
  }
  puts [format "flow: %s tns %.3f" $stage [total_negative_slack -max]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macros}]
  puts [format "flow: %s cell area %.0f um2 utilization %.1f%%" $stage $cells [expr {100 * $cells / $free}]]

  # spare flops' leaves, once the tree stands
  if {$stage in {cts final}} {
    uplevel #0 {source flow/lib/spare_leaves.tcl; report_spare_leaves}
  }

  # the level's own reports for this stage
  if {[info exists ::stage_reports] && [dict exists $::stage_reports $stage]} {
    foreach script [dict get $::stage_reports $stage] {
      uplevel #0 [list source $script]
    }
  }

  # the place-and-route tool's own reports, if it has any
  set hook $::env(FLOW_HOOKS)/report.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# The layout is extracted as sign-off extracts it, and each corner reads its own scaled SPEF: slow for
# setup and fast for hold.
proc annotate_extracted {spef} {
  extract_corners [file rootname $spef]
}

# report_endpoints times the final layout in each mode and corner, each in a session of its own, and
# writes every endpoint's slack to reports/final_endpoints
proc report_endpoints {modes} {
  file mkdir $::reports/final_endpoints
  foreach mode $modes {
    foreach corner {slow fast} {
      set log $::build/logs/endpoints_$mode.$corner.log
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_splash -exit \
            flow/lib/endpoints.tcl > $log 2>@1} message]} {
        error "endpoints: $mode at $corner failed, see $log"
      }
      set file [open $log]
      puts [join [lsearch -all -inline [split [read $file] \n] "flow: *"] \n]
      close $file
    }
  }
}
