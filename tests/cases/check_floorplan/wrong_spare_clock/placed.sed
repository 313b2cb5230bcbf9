# a spare flop of the bridge's fabric side on the core clock
/^    - clk_fabric /s/ ( spare_bridge_12 CLK )//
/^    - clk_core /s/ + USE CLOCK ;$/ ( spare_bridge_12 CLK ) + USE CLOCK ;/
