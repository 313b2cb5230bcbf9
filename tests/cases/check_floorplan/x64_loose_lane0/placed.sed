# lane 0 a pitch further east than the pins before it push it
/^    - cl_rsp_data\[0\] /s/( 238080 /( 245760 /
/^    - cl_rsp_data\[31\] /s/( 476160 /( 483840 /
