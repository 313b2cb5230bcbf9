read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set reports $::env(OUT)
source flow/eco/antennas.tcl
puts "antenna stop passed"
