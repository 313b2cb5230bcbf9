set out $::env(OUT)
set segments 20

# the core clock's period
set source [open $::env(SDC)]
set text [read $source]
close $source
if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+) } $text -> period]} {
  error "delay: no clk_core period in $::env(SDC)"
}

# slow corner wire RC of the flow, kohm and pF per um
set source [open $::env(WIRE_RC)]
set text [read $source]
close $source
if {![regexp -line {^set_wire_rc -corner slow -signal -resistance (\S+) -capacitance (\S+)$} $text -> \
      resistance capacitance]} {
  error "delay: no slow signal wire RC in $::env(WIRE_RC)"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}

proc input_pin {cell} {
  foreach pin [get_lib_pins $cell/*] {
    if {[get_property $pin direction] eq "input"} {
      return [get_name $pin]
    }
  }
  error "delay: $cell has no input pin"
}

# the kit's slew limit, from the first library
set source [open [lindex $::env(LIBS) 0]]
set text [read $source]
close $source
if {![regexp -line {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> slew_limit]} {
  error "delay: no default_max_transition in [lindex $::env(LIBS) 0]"
}

# One case a way of driving a measured wire. A spare buffer, two in parallel or two in a chain, the
# second at the middle, drive it into the port cell of an output port, or into a buffer at the far end
# for an input port, whose own cell also drives it alone.
set cases {}
set source [open $::env(WIRES)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  if {[catch {llength $line} count] || $count != 9} {
    error "delay: $::env(WIRES):$number: unreadable line"
  }
  lassign $line half kind group cell port direction length master pin
  if {![string is double -strict $length] || $length <= 0 || $direction ni {input output}} {
    error "delay: $::env(WIRES):$number: unreadable line"
  }
  set wire [list $half $kind $group $cell $port $length]
  if {$direction eq "output"} {
    set load [list $master $pin]
  } else {
    set load {sg13g2_buf_2 A}
    lappend cases [concat $wire [list "port cell" $master $pin 1 1 sg13g2_buf_2 A]]
  }
  lappend cases [concat $wire [list "one buffer" sg13g2_buf_2 X 1 1] $load]
  lappend cases [concat $wire [list "two parallel" sg13g2_buf_2 X 2 1] $load]
  lappend cases [concat $wire [list "two in chain" sg13g2_buf_2 X 1 2] $load]
}
close $source
if {[llength $cases] == 0} {
  error "delay: no wire in $::env(WIRES)"
}

# netlist and parasitics, one ladder of segments for each stretch of wire
set netlist [open $out/spare_wire.v w]
set spef [open $out/spare_wire.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"

# The drivers join at a node without capacitance, and the last segment ends at the load pin.
proc ladder {net drivers load length} {
  set step [expr {$length / $::segments}]
  set nodes {}
  for {set index 1} {$index < $::segments} {incr index} {
    lappend nodes $net:$index
  }
  lappend nodes $load
  puts $::spef "*D_NET $net [format %.6g [expr {$::capacitance * $length}]]\n*CONN"
  foreach driver $drivers {
    puts $::spef "*I $driver O"
  }
  puts $::spef "*I $load I\n*CAP"
  set index 0
  foreach node $nodes {
    puts $::spef "[incr index] $node [format %.6g [expr {$::capacitance * $step}]]"
  }
  puts $::spef "*RES"
  set index 0
  foreach driver $drivers {
    puts $::spef "[incr index] $driver $net:0 0.0001"
  }
  foreach from [concat $net:0 [lrange $nodes 0 end-1]] to $nodes {
    puts $::spef "[incr index] $from $to [format %.6g [expr {$::resistance * $step}]]"
  }
  puts $::spef "*END\n"
}

set ports {}
set nets {}
set body {}
set index 0
foreach case $cases {
  lassign $case half kind group cell port length way driver output drivers stages load_cell load_pin
  set input [input_pin $driver]
  set stage_length [expr {$length / $stages}]
  lappend ports in$index
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend nets wire${index}_$stage
  }
  set pins {}
  for {set copy 0} {$copy < $drivers} {incr copy} {
    lappend body "  $driver drive${index}_$copy (.${input}(in$index), .${output}(wire${index}_0));"
    lappend pins drive${index}_$copy:$output
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    lappend body "  sg13g2_buf_2 repeat${index}_$stage (.A(wire${index}_[expr {$stage - 1}]), .X(wire${index}_$stage));"
    ladder wire${index}_[expr {$stage - 1}] $pins repeat${index}_$stage:A $stage_length
    set pins [list repeat${index}_$stage:X]
  }
  lappend body "  $load_cell load$index (.${load_pin}(wire${index}_[expr {$stages - 1}]));"
  ladder wire${index}_[expr {$stages - 1}] $pins load$index:$load_pin $stage_length
  incr index
}
puts $netlist "module spare_wire ([join $ports {, }]);"
foreach port $ports {
  puts $netlist "  input $port;"
}
foreach net $nets {
  puts $netlist "  wire $net;"
}
puts $netlist [join $body \n]
puts $netlist "endmodule"
close $netlist
close $spef

# timing at the slow corner, each driver fed by a spare buffer's output
read_verilog $out/spare_wire.v
link_design spare_wire
create_clock -name virtual -period $period
set_input_delay 0 -clock virtual [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
read_spef $out/spare_wire.spef

proc pin_value {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value]} {
    error "delay: no $property at $pin"
  }
  return $value
}

set report [open $out/delay.txt w]
puts $report "slow corner, wire [format %.4f [expr {$resistance * 1000}]] ohm/um and\
  [format %.4f [expr {$capacitance * 1000}]] fF/um in $segments segments a stretch,\
  slew limit $slew_limit ns, clk_core $period ns; slews in ns"
puts $report ""
puts $report [format "%-5s %-6s %-7s %-16s %8s  %-13s %8s %9s %9s %9s %8s" half groups group port "wire, um" way \
  "load, pF" "delay, ns" "at drive" "at end" "of clock"]
set index 0
foreach case $cases {
  lassign $case half kind group cell port length way driver output drivers stages load_cell load_pin
  set start [pin_value drive${index}_0/[input_pin $driver] arrival_max]
  set end [pin_value load$index/$load_pin arrival_max]
  set drive_slew 0.0
  for {set copy 0} {$copy < $drivers} {incr copy} {
    set drive_slew [expr {max($drive_slew, [pin_value drive${index}_$copy/$output slew_max])}]
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    set drive_slew [expr {max($drive_slew, [pin_value repeat${index}_$stage/A slew_max],
      [pin_value repeat${index}_$stage/X slew_max])}]
  }
  set end_slew [pin_value load$index/$load_pin slew_max]
  set load [get_property [get_nets wire${index}_0] capacitance]
  puts $report [format "%-5s %-6s %-7s %-16s %8.1f  %-13s %8.3f %9.3f %9.3f %9.3f %7.1f%%" $half $kind $group $port \
    $length $way $load [expr {$end - $start}] $drive_slew $end_slew [expr {100 * ($end - $start) / $period}]]
  if {max($drive_slew, $end_slew) > $slew_limit} {
    puts $report "      over the slew limit"
  }
  incr index
}
close $report
