set name $::env(NAME)
set out $::env(OUT)
set block $::env(BLOCK)
set_thread_count $::env(THREADS)

# design at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# A SPEF or timing view older than the netlist beside it was made from an earlier layout.
foreach file [concat $::env(SPEF) $::env(BLOCK_SPEF) $::env(LIBS)] {
  set netlist [file dirname $file]/6_final.v
  if {[file exists $netlist] && [file mtime $file] < [file mtime $netlist]} {
    error "$file is older than $netlist"
  }
}

# parasitics, and the constraints after them so that the port budgets count from this layout's mean
# clock arrival
read_spef $::env(SPEF)
set blocks {}
if {$block ne ""} {
  set blocks [get_cells -filter "ref_name == $block" *]
}
if {$::env(BLOCK_SPEF) ne ""} {
  foreach instance $blocks {
    read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failed 0
proc fail {message} {
  puts "FAIL  $::name $message"
  set ::failed 1
}

# worst paths by path group
set report $out/${name}_paths.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

# interfaces
# The partition's own interfaces are its ports when it is timed alone, and the pins of its instances
# at the top, where the top's ports carry the north and south edges.
if {[llength $blocks]} {
  set interfaces {
    "control loop" ports cl_*
    "sync strobe" ports sync_strobe
    "AHB-Lite" ports ahb_*
    encoders ports enc_*
    "write port" pins wr_*
    "time base" pins tb_*
    "register bus" pins reg_*
    faults pins fault*
  }
} else {
  set interfaces {
    encoders ports enc_*
    "write port" ports wr_*
    "time base" ports tb_*
    "register bus" ports reg_*
    faults ports fault*
  }
}
set interface_pins {}
foreach {interface kind pattern} $interfaces {
  if {$kind eq "ports"} {
    set objects [get_ports -quiet $pattern]
  } else {
    set objects {}
    foreach instance $blocks {
      lappend objects {*}[get_pins -quiet [get_full_name $instance]/$pattern]
    }
  }
  dict set interface_pins $interface $objects
}

set report $out/${name}_ports.rpt
set table [open $report w]
puts $table [format "%-14s %6s %9s %9s" interface pins setup hold]
dict for {interface objects} $interface_pins {
  set slacks {}
  foreach {delay check} {max setup min hold} {
    set worst ""
    if {[llength $objects]} {
      foreach path [find_timing_paths -path_delay $delay -through $objects -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < $worst} {
          set worst [get_property $path slack]
        }
      }
    }
    if {$worst eq ""} {
      fail "$interface: no $check path through [llength $objects] pins"
      lappend slacks none
    } else {
      lappend slacks [format %.3f $worst]
    }
  }
  puts $table [format "%-14s %6d %9s %9s" $interface [llength $objects] {*}$slacks]
}
close $table
dict for {interface objects} $interface_pins {
  if {![llength $objects]} continue
  set table [open $report a]
  puts $table "\n$interface"
  close $table
  foreach delay {max min} {
    report_checks -path_delay $delay -through $objects -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3 >> $report
  }
}

# clock arrival
# Rising-edge arrivals at the clock pins, at the latest with late derates and at the earliest with early
# ones. The top's registers are its flops outside the partition instances; its SRAMs are listed apart,
# since their clocks are tapped early on purpose.
set block_names [lmap instance $blocks {get_full_name $instance}]
set memories [lmap instance [get_cells -quiet -filter "is_memory" *] {get_full_name $instance}]
set report $out/${name}_clocks.rpt
set table [open $report w]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set groups [dict create "registers of $::env(TOP)" {}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set instance [get_full_name [get_property $pin instance]]
    set owner [lindex [split $instance /] 0]
    if {$owner in $block_names && $owner ne $instance} {
      dict lappend groups "registers of $owner" $pin
    } elseif {$owner in $block_names} {
      continue
    } elseif {$instance in $memories} {
      dict lappend groups "SRAM clock pins" $pin
    } else {
      dict lappend groups "registers of $::env(TOP)" $pin
    }
  }
  set block_pins {}
  foreach instance $block_names {
    set pins [get_pins -quiet $instance/$clock_name]
    if {[llength $pins]} {
      dict set groups "$instance clock pin" $pins
      lappend block_pins {*}$pins
    }
  }
  if {[llength $block_pins] > 1} {
    dict set groups "$block clock pins" $block_pins
  }

  puts $table "clock $clock_name, arrival in ns"
  puts $table [format "%-36s %6s %9s %9s %9s %9s %9s" pins count "early min" "late min" "late mean" \
    "late max" spread]
  dict for {group pins} $groups {
    set late {}
    set early {}
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend late $value
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if {![llength $late]} {
      fail "$clock_name: no arrival at the $group"
      continue
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $table [format "%-36s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $group [llength $late] \
      [lindex [lsort -real $early] 0] [lindex $late 0] $mean [lindex $late end] \
      [expr {[lindex $late end] - [lindex $late 0]}]]
  }
  puts $table ""
}
close $table
foreach check {setup hold} {
  report_clock_skew -$check -digits 3 >> $report
}
report_clock_latency -include_internal_latency -digits 3 >> $report

# every report holds something, and the path report found paths
foreach kind {paths ports clocks} {
  set file $out/${name}_$kind.rpt
  if {![file exists $file] || [file size $file] == 0} {
    fail "$kind report empty"
  }
}
set handle [open $out/${name}_paths.rpt]
if {[regexp -line {^No paths found} [read $handle]]} {
  fail "paths: no path found"
}
close $handle
puts [expr {$failed ? "REPORTS FAIL" : "REPORTS PASS"}]
