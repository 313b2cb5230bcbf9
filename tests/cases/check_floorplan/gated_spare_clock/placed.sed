# the own leaf of a landing strip group behind a clock gate
/^    - clknet_1_1_clk_core /s/ ( clkleaf_spare_landing2 A )/ ( u_spare_gate CLK )/
/^END COMPONENTS/i\    - u_spare_gate sg13g2_slgcp_1 + PLACED ( 1400000 590000 ) N ;
/^END NETS/i\    - spare_gated_clock ( u_spare_gate GCLK ) ( clkleaf_spare_landing2 A ) + USE CLOCK ;
