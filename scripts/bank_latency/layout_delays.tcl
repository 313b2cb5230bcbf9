set out $::env(OUT)
set_thread_count $::env(THREADS)

# A SPEF older than its database was extracted from an earlier layout.
if {[file mtime $::env(SPEF)] < [file mtime $::env(DB)]} {
  error "$::env(SPEF) is older than $::env(DB)"
}

# the layout's netlist, linked flat through every hardened block
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(TOP)

# parasitics of this corner, each block instance with the block's own under its path
read_spef $::env(SPEF)
foreach block [get_cells -filter "ref_name == $::env(BLOCK)" *] {
  read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
}
report_parasitic_annotation > $out/parasitics.rpt

# functional mode, so that arcs held by the test controls are written as such
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mean clock arrival at the registers
# The bench times its ports from the clock that the port budgets count from, which is the mean
# rising arrival at the edge-triggered registers and SRAMs of both levels.
set arrivals [open $out/arrival.f w]
foreach clock {clk_core clk_fabric} {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fabric} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_$::env(DELAY)_rise]}]
  }
  puts $arrivals [format "+%s_arrival_ns=%.4f" $clock [expr {$total / [llength $pins]}]]
}
close $arrivals

write_sdf -divider . -digits 4 -compute_unused_arcs $out/delays.sdf
