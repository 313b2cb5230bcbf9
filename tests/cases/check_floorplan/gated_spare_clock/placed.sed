# a spare flop of the landing strip clocked through a clock gate
/^    - clk_core /s/ ( spare_landing2_12 CLK )/ ( u_spare_gate CLK )/
/^END COMPONENTS/i\    - u_spare_gate sg13g2_slgcp_1 + PLACED ( 1400000 590000 ) N ;
/^END NETS/i\    - spare_gated_clock ( u_spare_gate GCLK ) ( spare_landing2_12 CLK ) + USE CLOCK ;
