# a seventh register on the leaf of a group, which leaves room for one spare flop alone
/^END COMPONENTS/i\    - u_channel1.r0c1_state\\[6\\] sg13g2_sdfrbpq_1 + PLACED ( 260560 113400 ) N ;
/^    - clknet_leaf_0_clk_core /s/ + USE CLOCK ;$/ ( u_channel1.r0c1_state\\[6\\] CLK ) + USE CLOCK ;/
