# the leaf of the bridge's fabric side driven from a branch of the core clock
/^    - clknet_1_0_clk_fabric /s/ ( clkbuf_leaf_1_clk_fabric A )//
/^    - clknet_1_3_clk_core /s/ + USE CLOCK ;$/ ( clkbuf_leaf_1_clk_fabric A ) + USE CLOCK ;/
