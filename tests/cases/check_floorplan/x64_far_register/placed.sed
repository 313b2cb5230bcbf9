# lane 1's last response register 60 um west of its pin
/^    - u_lanes\.cl_rsp_data63 /s/( 1067760 /( 1007760 /
