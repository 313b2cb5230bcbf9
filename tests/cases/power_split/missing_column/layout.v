module dsl_case (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire clknet_0_clk_core;
 wire _1_;

 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_dfrbpq_1 \data_out$_DFF_P_  (.CLK(clknet_0_clk_core),
    .D(_1_),
    .RESET_B(data_in),
    .Q(data_out));
 sg13g2_inv_1 _2_ (.A(data_in),
    .Y(_1_));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
