set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# design, linked flat through every hardened block
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $top

# A SPEF older than its level's netlist was extracted from an earlier layout.
foreach {spef netlist} [list $::env(SPEF) $::env(NETLIST) $::env(BLOCK_SPEF) $::env(BLOCK_NETLIST)] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    error "$spef is older than $netlist"
  }
}

# parasitics of this corner, each block instance with the block's own under its path
read_spef $::env(SPEF)
set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
}

# The constraints follow the parasitics, so that the port budgets count from this layout's mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# drivers without parasitics, those of nets that nothing reads aside
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $out/${mode}_${corner}_parasitics.rpt w]
puts $file $annotation
set unannotated unread
if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts $file "read: [string trim $line]"
      incr unannotated
    }
  }
}
close $file

# groups of paths, each found by query
set srams [get_cells -filter "is_memory" *]
set read_data [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] -flat -only_cells \
  -endpoints_only]
set response [get_fanin -to [get_ports cl_rsp_data*] -flat -only_cells -startpoints_only]
set groups [dict create all {}]
if {[llength $blocks]} {
  dict set groups boundary [list -through [get_pins -of_objects $blocks]]
}
if {[llength $srams]} {
  dict set groups sram_in [list -to $srams]
  dict set groups sram_out [list -from $srams]
}
if {[llength $read_data] && [llength $response]} {
  dict set groups return [list -from $read_data -to $response]
}

# one row a group and check: worst slack, failing endpoints, and the worst path's ends
set summary [open $out/${mode}_${corner}.tsv w]
puts $summary "unannotated\t$unannotated\t[llength $blocks] blocks\t[llength $srams] srams\t[llength $read_data] read data registers\t[llength $response] response registers"
puts $summary "parasitics\t[file tail $::env(SPEF)]\t[file tail $::env(BLOCK_SPEF)]"
foreach {group selection} $groups {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts $summary "$group\t$check\tnone"
      continue
    }
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 \
      -endpoint_path_count 1 {*}$selection]]
    puts $summary [format "%s\t%s\t%.3f\t%d\t%s\t%s" $group $check [get_property $worst slack] $failing \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set report $out/${mode}_${corner}_${group}_${check}.rpt
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
      -digits 3 {*}$selection > $report
  }
}
close $summary
