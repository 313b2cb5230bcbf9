# the SRAM of bank 5 gets five buffers more on its own clock tap, more than the registers that hold its
# command pass through; the nets are those of release 1.4's layout
/^ RM_IHPSG13_1P_256x32_c2_bm_bist \\u_bank5\.u_sram\.u_sram /i\
 wire extra_clock_1;\
 sg13g2_buf_8 extra_clock_buffer_1 (.A(clknet_leaf_26_clk_core), .X(extra_clock_1));\
 wire extra_clock_2;\
 sg13g2_buf_8 extra_clock_buffer_2 (.A(extra_clock_1), .X(extra_clock_2));\
 wire extra_clock_3;\
 sg13g2_buf_8 extra_clock_buffer_3 (.A(extra_clock_2), .X(extra_clock_3));\
 wire extra_clock_4;\
 sg13g2_buf_8 extra_clock_buffer_4 (.A(extra_clock_3), .X(extra_clock_4));\
 wire extra_clock_5;\
 sg13g2_buf_8 extra_clock_buffer_5 (.A(extra_clock_4), .X(extra_clock_5));
/\\u_bank5\.u_sram\.u_sram /,/\.A_CLK(/ s/\.A_CLK(clknet_leaf_26_clk_core)/.A_CLK(extra_clock_5)/
