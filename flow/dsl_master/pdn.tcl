# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join TopMetal1 straight through stacked vias, so Metal2 to Metal5 keep their tracks
# but for the stacks
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# srams
# TopMetal1 lies over the SRAM's own Metal4 stripes (VDD! and VDDARRAY! share columns, VSS! sits
# 5.62 um east of each) and is joined to them by small stacks, so Metal5 over the SRAM is left to
# the horizontal signal routes
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -spacing 3.42 -pitch 11.24 -offset 5.665 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 2
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# partitions
# the partition's supply pins are its Metal5 straps, one over every rail; the core grid's TopMetal1
# crosses them
define_pdn_grid -name partition -macro -cells dsl_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

pdngen
