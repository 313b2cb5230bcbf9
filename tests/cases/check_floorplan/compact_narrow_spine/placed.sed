# lane 1's column and pins 20 um east, into the spine
/ u_bank\(1\|5\|9\|13\)\.u_sram\.u_sram /s/( 539040 /( 559040 /
/^    - cl_rsp_data\[32\] /s/( 883680 /( 903680 /
/^    - cl_rsp_data\[63\] /s/( 1121760 /( 1141760 /
