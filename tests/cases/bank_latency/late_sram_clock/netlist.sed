# the SRAM of bank 5 takes its clock from a leaf of its command registers, behind their gate,
# in place of its own early tap; the nets are those of release 1.4's layout
/^ RM_IHPSG13_1P_256x32_c2_bm_bist \\u_bank5\.u_sram\.u_sram /i\
 wire late_clock;\
 sg13g2_buf_8 late_clock_buffer (.A(clknet_leaf_0__01267_), .X(late_clock));
/\\u_bank5\.u_sram\.u_sram /,/\.A_CLK(/ s/\.A_CLK(clknet_leaf_26_clk_core)/.A_CLK(late_clock)/
