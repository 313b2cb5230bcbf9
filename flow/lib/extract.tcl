set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/6_final.odb

# via resistance
# The platform's setRC.tcl leaves its estimation values in the database (2 ohm for a Via1 cut against
# 20 in the technology LEF). Sign-off extracts with the LEF's values, so they are restored first.
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

# nominal extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/${level}_nominal.spef

# corners
# The rules are nominal only. As in sign-off, maximum and minimum RC are the nominal capacitance times
# 1.12 and 0.88 with the resistance unchanged. The values are scaled rather than the SPEF's unit,
# because a reader need not accept a unit other than 1, 10 or 100.
proc scale_capacitance {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
      if {$section eq "D_NET" && [regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head value]} {
        set line $head[format %.6g [expr {$value * $factor}]]
      }
    } elseif {$section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * $factor}]]
    }
    puts $output $line
  }
  close $input
  close $output
}
scale_capacitance $build/${level}_nominal.spef $build/${level}_slow.spef 1.12
scale_capacitance $build/${level}_nominal.spef $build/${level}_fast.spef 0.88
