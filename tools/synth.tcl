set design $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_dont_use -quiet $::env(DONT_USE)

# registers are kept by name so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $design]
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
foreach name $::env(DEFINES) {
  lappend options -define $name
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# a clock gate whose enable is constant would otherwise be swept
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the revision cells' ties are kept, the open one too, so that a revision moves one wire
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties]} {
  set_dont_touch $ties
}

synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_cell_usage -flat > $out/reports/synth_cells.rpt
report_design_area > $out/reports/synth_area.rpt
report_checks -path_count 20 -digits 3 > $out/reports/synth_timing.rpt
report_wns -digits 3 >> $out/reports/synth_timing.rpt
report_tns -digits 3 >> $out/reports/synth_timing.rpt
