# outline
# Synthesis gives 217,466 um2 with each of the 2,429 flops counted at sg13g2_sdfrbpq_1's 63.5 um2.
# At 68% that needs 319,800 um2 of core, or 461.7 um by 692.6 um at a height of 1.5 times the width.
# The core is 962 sites (461.76 um) by 184 rows (695.52 um), 67.7% full.
set core_width 461.76
set core_height 695.52
set margin_x 3.84
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
