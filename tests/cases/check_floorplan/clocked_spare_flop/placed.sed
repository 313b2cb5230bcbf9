# a spare flop of a north group joined to its group's leaf while it is still spare
/^    - spare_north1_low /s/ ( spare_north1_12 CLK )//
/^    - clknet_leaf_2_clk_core /s/ + USE CLOCK ;$/ ( spare_north1_12 CLK ) + USE CLOCK ;/
