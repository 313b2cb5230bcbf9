# the strobe's register 500 um east of its pin
/ u_north\.strobe /s/( 684000 /( 1184000 /
