# lane 1's pins a pitch east of their released places, 7.92 um off the middle of its gap
/^    - cl_rsp_data\[32\] /s/( 883680 /( 891360 /
/^    - cl_rsp_data\[63\] /s/( 1121760 /( 1129440 /
