# the released grid, its SRAM grid over the 256x64's macros, whose supply stripes keep the 256x32's pitch
source_for_pairs flow/dsl_master/pdn.tcl
