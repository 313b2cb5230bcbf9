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

# extract_parasitics alone left the router's report 0.3 ns more hopeful than a timer reading its SPEF
proc annotate_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
