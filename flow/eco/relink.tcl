set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $build/2_route.def
set block [ord::get_db_block]

# dont_touch as the change left it, since DEF does not carry it
set marks [open $reports/dont_touch.txt]
foreach line [split [read $marks] \n] {
  lassign $line kind name
  switch $kind {
    instance { set object [$block findInst $name] }
    net { set object [$block findNet $name] }
    default { continue }
  }
  if {$object eq "NULL"} {
    error "eco: no $kind $name after the splice"
  }
  $object setDoNotTouch 1
}
close $marks

# the spliced layout as the router's rules see it, every net
detailed_route -check_only -output_drc $reports/eco_splice_drc.rpt
set report [open $reports/eco_splice_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  error "eco: $violations router rule violations in the spliced layout"
}
source flow/eco/antennas.tcl
write_db $build/2_route.odb
