foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF)

# The project's constraints count their budgets from the built tree only once this is set; a plain SDC
# does not read it.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# worst setup and hold slack of the paths from each input and to each output
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set table [open $::env(OUT) w]
puts $table "port\tdirection\tsetup_ns\thold_ns"
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port ni $sources} {
    lappend ports $port input -from
  }
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  lappend ports $port output -to
}
foreach {port direction key} $ports {
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths $key [get_ports $port] -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
  }
  puts $table [join [list $port $direction {*}$slacks] \t]
}
close $table
puts "port slacks: [expr {[llength $ports] / 3}] ports written to $::env(OUT)"
