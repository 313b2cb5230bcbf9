set out $::env(OUT)
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# The timer writes the constraints back one port at a time, with every list and variable resolved, and
# a safe interpreter reads the delay lines of that copy. The original sources the sign-off helpers,
# which only a timing session can run.
set written [file rootname $out].written.sdc
write_sdc $written
set source [open $written]
set text [string map [list "\\\n" " "] [read $source]]
close $source
file delete $written

set delays {}
proc record {kind args} {
  global delays
  set words [lrange $args 0 end-1]
  if {$kind eq "bound"} {
    set value [lindex $args end]
  } else {
    set ports [concat {*}[lindex $args end]]
  }
  set sides {max min}
  set clock ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -from { set ports [concat {*}[lindex $words [incr index]]] }
      -max - -min { set sides [string range $word 1 end] }
      -add_delay - -ignore_clock_latency {}
      default {
        if {![string is double -strict $word]} {
          error "budgets: $word in a written $kind line is not read here"
        }
        set value $word
      }
    }
  }
  foreach port $ports {
    foreach side $sides {
      dict set delays $port $kind $side $value
    }
    if {$clock ne ""} {
      dict set delays $port clock $clock
    }
  }
}

set reader [interp create -safe]
$reader alias get_ports list
$reader alias get_clocks list
$reader alias set_input_delay record input
$reader alias set_output_delay record output
$reader alias set_max_delay record bound
foreach line [split $text \n] {
  if {[regexp {^set_(input|output|max)_delay } $line]} {
    $reader eval $line
  }
}

# one row a port: its delay outside and what is left of the period inside
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_full_name [get_property $clock sources]] [get_property $clock period]
}
set block [ord::get_db_block]
set rows {}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  set direction [get_property $port direction]
  if {[dict exists $clocks $name]} {
    lappend rows [list $name $direction clock $name "" "" "" "" ""]
    continue
  }
  set kind [expr {$direction eq "input" ? "input" : "output"}]
  if {![dict exists $delays $name $kind max]} {
    lappend missing $name
    continue
  }
  set clock [dict get $delays $name clock]
  set period [dict get $clocks $clock]
  set max [dict get $delays $name $kind max]
  set min [dict get $delays $name $kind min]
  if {[dict exists $delays $name bound]} {
    set bound [format %.3f [dict get $delays $name bound max]]
    lappend rows [list $name $direction bound $clock [format %.3f $max] [format %.3f $min] "" "" $bound]
  } else {
    set inside [expr {$period - $max}]
    lappend rows [list $name $direction budget $clock [format %.3f $max] [format %.3f $min] \
      [format %.3f $inside] [format %.1f [expr {100.0 * $inside / $period}]] ""]
  }
}
if {[llength $missing]} {
  puts "budgets: [llength $missing] ports have no delay in $::env(SDC), first [lindex [lsort $missing] 0]"
  exit 1
}

set file [open $out w]
puts $file "port,direction,kind,clock,delay_max_ns,delay_min_ns,inside_ns,inside_percent,bound_ns"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "budgets: [llength $rows] ports written to $out"
