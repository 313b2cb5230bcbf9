# The kit's extraction rules are nominal only. As in sign-off, maximum and minimum RC are the nominal
# capacitance times these factors, with the resistance unchanged.
set corner_capacitance {slow 1.12 fast 0.88}

# via resistance
# A set_layer_rc -via leaves its value in the database, which the extraction then reads. Sign-off
# extracts with the technology LEF's values, so they are written back before every extraction.
proc lef_via_resistance {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set values {}
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $values] == 0} {
    error "parasitics: no via resistance in $::env(TECH_LEF)"
  }
  return $values
}

proc restore_via_resistance {} {
  dict for {layer ohms} [lef_via_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# The values are scaled rather than the SPEF's unit, because a reader need not accept a unit other
# than 1, 10 or 100.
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

# extract_corners writes <prefix>_nominal.spef and one SPEF for each corner, and reads each corner's
# into the timer when asked to. The timer reads the written files, because extract_parasitics alone
# left the router's report 0.3 ns more hopeful than a timer reading its SPEF.
proc extract_corners {prefix {read 1}} {
  restore_via_resistance
  extract_parasitics -exact -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  dict for {corner factor} $::corner_capacitance {
    scale_capacitance ${prefix}_nominal.spef ${prefix}_$corner.spef $factor
    if {$read} {
      read_spef -corner $corner ${prefix}_$corner.spef
    }
  }
}
