# a landing strip group's own leaf missing, as in a layout from before the clock tree
/^    - clkleaf_spare_landing1 /d
/^    - clknet_spare_landing1 /d
s/ ( clkleaf_spare_landing1 A )//
