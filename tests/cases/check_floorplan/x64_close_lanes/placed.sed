# lane 2's pins two pitches west, 240.96 um from lane 1's and off their gap with room to the east
/^    - cl_rsp_data\[64\] /s/( 1094400 /( 1079040 /
/^    - cl_rsp_data\[95\] /s/( 1332480 /( 1317120 /
