set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a level may put flops on some chains only; by default any flop may go on any chain
if {[info procs scan_group] eq ""} {
  proc scan_group {inst} {
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      lappend chains $chain
    }
    return $chains
  }
}

# flops by group, and synchroniser pairs
set groups {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  dict lappend groups [scan_group $inst] $inst
  if {[regexp {^(.*)\.q(\$.*)?$} [$inst getName] -> prefix]} {
    dict set second_stage $prefix $inst
  }
}

# order each chain along its own strip: down the west half, then up the east half, in bands that
# alternate direction, so that it begins and ends at the north edge
set band [expr {round(4 * 3.78 * $dbu)}]
proc serpentine {insts direction} {
  set rows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $::band}] [list $x $inst]
  }
  set order {}
  set flip 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sense [expr {$flip ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $sense -index 0 [dict get $rows $row]] {
      lappend order [lindex $entry 1]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

set report [open $reports/scan_chains.txt w]
dict for {chains insts} $groups {
  # a synchroniser's second stage follows its first, so that no chain ends on a first stage
  set placed {}
  foreach inst $insts {
    if {![regexp {^(.*)\.q(\$.*)?$} [$inst getName] -> prefix] || ![dict exists $second_stage $prefix]} {
      lappend placed [list [lindex [centre $inst] 0] $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $chains]
  set size [expr {([llength $placed] + $count - 1) / $count}]
  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $size}]
    set strip [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach inst [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] decreasing] \
                         [serpentine [lrange $strip $half end] increasing]] {
      lappend order $inst
      if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
        lappend order [dict get $second_stage $prefix]
      }
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    # the tail takes over scan_out from the constant that the netlist drives it with
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous
    set position 0
    foreach inst $order {
      puts $report "$chain [incr position] [$inst getName]"
    }
    puts "flow: scan chain $chain [llength $order] flops"
  }
}
close $report
