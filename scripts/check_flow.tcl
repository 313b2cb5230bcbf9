set level $::env(LEVEL)
# the module that the level lays out, whose constraints it reads
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set database $::env(DATABASE)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# every section ends with its own line, so that a session that stops short is seen
puts "check: sdc begin"
if {[catch {read_sdc constraints/$design.func.sdc} message]} {
  puts "check: error $message"
}
puts "check: sdc end"

puts "check: setup begin"
if {[catch {check_setup -verbose} message]} {
  puts "check: error $message"
}
puts "check: setup end"

# check_placement finds overlapping macros but not one outside the core
puts "check: placement begin"
if {[catch {check_placement -verbose} message]} {
  puts "check: error $message"
}
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: outside [$inst getName]"
  }
}
puts "check: macros $macros"
puts "check: placement end"

# the grid check follows shapes only, so every supply pin is also looked at
puts "check: supply begin"
set listed 20
set pins 0
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      if {[incr open] <= $listed} {
        puts "check: open [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "check: supply pins $pins, $open open"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: error $message"
  }
}
puts "check: supply end"

puts "check: routing begin"
if {[regexp {_(route|final)\.odb$} $database]} {
  set unrouted 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$ends > 1 && [$net getWire] eq "NULL"} {
      if {[incr unrouted] <= $listed} {
        puts "check: unrouted [$net getName]"
      }
    }
  }
  puts "check: signal nets $nets, $unrouted unrouted"
}
puts "check: routing end"
