set out $::env(OUT)
set source_sdc $::env(SDC)
set database $::env(DATABASE)
set spef $::env(SPEF)
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database
read_spef $spef

# reference register
# A budget counts from the register whose arrival, midway between earliest and latest, lies nearest
# the mean of all the clock's registers, as the constraints' reference pin does. Its own earliest and
# latest arrivals are written: the mean of every register's earliest and latest differs from them by
# the spread of its derate, 11 ps on clk_fabric at the slow corner of release 1.2's top. Arrivals are
# the rising edge at the clock pins of edge-triggered registers, counted from the clock's source pin.
# Macros, memories and any cell that drives a clock are no sinks of the tree and are left out.
proc mean_arrival {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
    set clocked [lmap output [get_pins -of_objects $instance -filter "direction == output"] {
      llength [get_property $output clocks]
    }]
    if {[tcl::mathfunc::max 0 {*}$clocked]} continue
    set min [expr {[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}]
    set max [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
    dict set found [get_full_name $pin] [list $min $max]
  }
  if {![dict size $found]} {
    error "sdc_view: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {pin times} $found {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]] \
    / [dict size $found]}]
  set ranked [lmap {pin times} $found {list [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2 - $mean)}] $pin}]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  lassign [dict get $found $reference] min max
  return [dict create min $min max $max mean $mean registers [dict size $found] reference $reference]
}

# The constraints name a budget's clock by at_mean_arrival. Here that marks the delay, and the delay
# commands below add the clock's mean arrival to it as a number, so that the written file needs neither
# the helper nor a reference pin.
set arrivals {}
proc at_mean_arrival {clock} {
  global arrivals
  set_propagated_clock [get_clocks $clock]
  if {![dict exists $arrivals $clock]} {
    dict set arrivals $clock [mean_arrival $clock]
  }
  return [list -clock $clock -mean_arrival]
}

# A delay from a reference register counts from its latest arrival in setup and its earliest in hold,
# at inputs and outputs alike, so maximum delays take the latest arrival and minimum delays the earliest.
proc port_delay {direction arguments} {
  global arrivals
  set marker [lsearch -exact $arguments -mean_arrival]
  if {$marker < 0} {
    return [plain_${direction}_delay {*}$arguments]
  }
  set arguments [lreplace $arguments $marker $marker]
  set sides {}
  set flags {}
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { error "sdc_view: a delay at the mean arrival takes no reference pin" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend words $word
        }
      }
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "sdc_view: set_${direction}_delay $arguments is not read here"
  }
  lassign $words delay objects
  set sign [expr {$direction eq "input" ? 1 : -1}]
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set value [format %.4f [expr {$delay + $sign * [dict get $arrivals $clock $side]}]]
    plain_${direction}_delay -clock $clock -$side {*}$flags $value $objects
  }
}
rename set_input_delay plain_input_delay
rename set_output_delay plain_output_delay
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

# constraints without the helper, whose at_mean_arrival is replaced above
set handle [open $source_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*source\s+\S*/sdc\.tcl\s*$}]
close $handle
set handle [file tempfile copy sdc_view.sdc]
puts $handle [join $lines \n]
close $handle
read_sdc $copy
file delete $copy
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}

# the timer writes the constraints back resolved, and its own comment lines give way to the header
set handle [file tempfile written sdc_view.sdc]
close $handle
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set body [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#.*)?$}]
close $handle
file delete $written

set handle [open $out w]
puts $handle "# Generated by scripts/views/sdc_view.tcl from $source_sdc for the $::env(CORNER) corner,"
puts $handle "# on the layout $database (sha256 [lindex [exec sha256sum $database] 0])"
puts $handle "# with the parasitics $spef."
puts $handle "# Port budgets count from the register nearest the mean clock arrival at the registers. Each such"
puts $handle "# delay is written from the clock edge, with that register's latest arrival in maximum delays and"
puts $handle "# its earliest in minimum delays, added at inputs and subtracted at outputs:"
dict for {clock arrival} $arrivals {
  puts $handle [format "#   %s %.4f ns earliest, %.4f ns latest at %s, mean %.4f ns over %d registers" $clock \
    [dict get $arrival min] [dict get $arrival max] [dict get $arrival reference] [dict get $arrival mean] \
    [dict get $arrival registers]]
}
puts $handle [join $body \n]
close $handle
puts "sdc_view: $out written, [dict size $arrivals] clocks at their mean arrival"
