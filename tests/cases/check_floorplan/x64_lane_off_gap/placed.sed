# lane 1's pins a pitch east of their gap, with room to the west
/^    - cl_rsp_data\[32\] /s/( 838080 /( 845760 /
/^    - cl_rsp_data\[63\] /s/( 1076160 /( 1083840 /
