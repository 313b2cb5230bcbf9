# lane 3 a pitch further west than the pins after it and the core's east edge push it
/^    - cl_rsp_data\[96\] /s/( 1896320 /( 1888640 /
/^    - cl_rsp_data\[127\] /s/( 2134400 /( 2126720 /
