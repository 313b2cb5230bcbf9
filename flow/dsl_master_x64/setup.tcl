source flow/dsl_master/setup.tcl

# reports
# the nets through the gaps and along the strips against their derivation
set stage_reports {
  groute {flow/dsl_master_x64/gaps.tcl}
}

# source_for_pairs runs a released script that finds the SRAMs by their master, with the 256x64's
proc source_for_pairs {path} {
  set file [open $path]
  set script [string map {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    "source flow/dsl_master/sram_clocks_off.tcl" "source_for_pairs flow/dsl_master/sram_clocks_off.tcl" \
    "source flow/dsl_master/spare_groups.tcl" "source_for_pairs flow/dsl_master/spare_groups.tcl"} [read $file]]
  close $file
  uplevel #0 $script
}

# source_procs reads only the procs of a released script, whose own queries name the 256x32's banks
proc source_procs {path} {
  set file [open $path]
  set command ""
  foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  close $file
}
