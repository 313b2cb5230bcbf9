VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsl_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2653280 1320000 ) ;
ROW ROW_1 CoreSite 480000 555000 N DO 3500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 480000 1000000 N DO 3500 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 480000 1290000 N DO 3500 BY 1 STEP 480 0 ;
COMPONENTS 53 ;
    - u_partition0 dsl_partition + FIXED ( 466640 10000 ) N ;
    - u_partition1 dsl_partition + FIXED ( 906640 10000 ) N ;
    - u_partition2 dsl_partition + FIXED ( 1346640 10000 ) N ;
    - u_partition3 dsl_partition + FIXED ( 1786640 10000 ) N ;
    - u_bank0.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 10000 ) FS ;
    - u_bank4.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 148780 ) N ;
    - u_bank8.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 271560 ) FS ;
    - u_bank12.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 410340 ) N ;
    - u_bank3.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2216640 10000 ) FS ;
    - u_bank7.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2216640 148780 ) N ;
    - u_bank11.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2216640 271560 ) FS ;
    - u_bank15.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2216640 410340 ) N ;
    - u_bank1.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 479360 600000 ) FS ;
    - u_bank5.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 900000 600000 ) FS ;
    - u_bank9.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 479360 778780 ) N ;
    - u_bank13.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 900000 778780 ) N ;
    - u_bank2.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1336640 600000 ) FS ;
    - u_bank6.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1757280 600000 ) FS ;
    - u_bank10.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1336640 778780 ) N ;
    - u_bank14.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1757280 778780 ) N ;
    - pair0_0 sg13g2_buf_1 + PLACED ( 200000 135000 ) N ;
    - pair0_1 sg13g2_buf_1 + PLACED ( 201920 135000 ) N ;
    - pair0_2 sg13g2_buf_1 + PLACED ( 203840 135000 ) N ;
    - landing0_0 sg13g2_buf_1 + PLACED ( 600000 555000 ) N ;
    - landing0_1 sg13g2_buf_1 + PLACED ( 601920 555000 ) N ;
    - landing0_2 sg13g2_buf_1 + PLACED ( 603840 555000 ) N ;
    - landing_inner_0 sg13g2_buf_1 + PLACED ( 896160 555000 ) N ;
    - landing_inner_1 sg13g2_buf_1 + PLACED ( 897120 555000 ) N ;
    - landing_inner_2 sg13g2_buf_1 + PLACED ( 898080 555000 ) N ;
    - strip_inner_0 sg13g2_buf_1 + PLACED ( 896160 1000000 ) N ;
    - strip_inner_1 sg13g2_buf_1 + PLACED ( 897120 1000000 ) N ;
    - strip_inner_2 sg13g2_buf_1 + PLACED ( 898080 1000000 ) N ;
    - landing_spine_0 sg13g2_buf_1 + PLACED ( 1320000 555000 ) N ;
    - landing_spine_1 sg13g2_buf_1 + PLACED ( 1321920 555000 ) N ;
    - landing_spine_2 sg13g2_buf_1 + PLACED ( 1323840 555000 ) N ;
    - strip_spine_0 sg13g2_buf_1 + PLACED ( 1320000 1000000 ) N ;
    - strip_spine_1 sg13g2_buf_1 + PLACED ( 1321920 1000000 ) N ;
    - strip_spine_2 sg13g2_buf_1 + PLACED ( 1323840 1000000 ) N ;
    - input_hsel sg13g2_buf_1 + PLACED ( 600000 1290000 ) N ;
    - u_bridge.hsel sg13g2_sdfrbpq_1 + PLACED ( 604800 1290000 ) N ;
    - output_hrdata0 sg13g2_buf_1 + PLACED ( 640000 1290000 ) N ;
    - u_bridge.hrdata0 sg13g2_sdfrbpq_1 + PLACED ( 644160 1290000 ) N ;
    - input_strobe sg13g2_buf_1 + PLACED ( 680000 1290000 ) N ;
    - u_north.strobe sg13g2_sdfrbpq_1 + PLACED ( 684000 1290000 ) N ;
    - input_request sg13g2_buf_1 + PLACED ( 720000 1290000 ) N ;
    - request_gate sg13g2_nand2_1 + PLACED ( 721920 1290000 ) N ;
    - u_north.request_valid sg13g2_sdfrbpq_1 + PLACED ( 724320 1290000 ) N ;
    - output_valid sg13g2_buf_1 + PLACED ( 760000 1290000 ) N ;
    - u_lanes.cl_rsp_valid sg13g2_sdfrbpq_1 + PLACED ( 764160 1290000 ) N ;
    - output_data0 sg13g2_buf_1 + PLACED ( 800000 1290000 ) N ;
    - u_lanes.cl_rsp_data0 sg13g2_sdfrbpq_1 + PLACED ( 804160 1290000 ) N ;
    - output_fault0 sg13g2_buf_1 + PLACED ( 840000 1290000 ) N ;
    - u_north.cl_fault0 sg13g2_sdfrbpq_1 + PLACED ( 844160 1290000 ) N ;
END COMPONENTS
PINS 39 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 600000 1319640 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 640000 1319640 ) N ;
    - sync_strobe + NET sync_strobe + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 680000 1319640 ) N ;
    - cl_req_valid + NET cl_req_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 720000 1319640 ) N ;
    - cl_rsp_valid + NET cl_rsp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 760000 1319640 ) N ;
    - cl_rsp_data[0] + NET cl_rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 800000 1319640 ) N ;
    - cl_fault[0] + NET cl_fault[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 840000 1319640 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 20000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 35000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 50000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 65000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 80000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 95000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 110000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 125000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 140000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 155000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 170000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 185000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 200000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 215000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 230000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 245000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 260000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 275000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 290000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 305000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 320000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 335000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 350000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 365000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 380000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 395000 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 410000 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 425000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 440000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 455000 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 470000 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 485000 ) N ;
END PINS
NETS 56 ;
    - column0_0 ( pair0_0 X ) ( landing0_0 A ) + USE SIGNAL ;
    - inner_0 ( landing_inner_0 X ) ( strip_inner_0 A ) + USE SIGNAL ;
    - spine_0 ( landing_spine_0 X ) ( strip_spine_0 A ) + USE SIGNAL ;
    - column0_1 ( pair0_1 X ) ( landing0_1 A ) + USE SIGNAL ;
    - inner_1 ( landing_inner_1 X ) ( strip_inner_1 A ) + USE SIGNAL ;
    - spine_1 ( landing_spine_1 X ) ( strip_spine_1 A ) + USE SIGNAL ;
    - column0_2 ( pair0_2 X ) ( landing0_2 A ) + USE SIGNAL ;
    - inner_2 ( landing_inner_2 X ) ( strip_inner_2 A ) + USE SIGNAL ;
    - spine_2 ( landing_spine_2 X ) ( strip_spine_2 A ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( input_hsel A ) + USE SIGNAL ;
    - hsel_buffered ( input_hsel X ) ( u_bridge.hsel D ) + USE SIGNAL ;
    - ahb_hrdata[0] ( PIN ahb_hrdata[0] ) ( output_hrdata0 X ) + USE SIGNAL ;
    - hrdata0 ( u_bridge.hrdata0 Q ) ( output_hrdata0 A ) + USE SIGNAL ;
    - sync_strobe ( PIN sync_strobe ) ( input_strobe A ) + USE SIGNAL ;
    - strobe_buffered ( input_strobe X ) ( u_north.strobe D ) + USE SIGNAL ;
    - cl_req_valid ( PIN cl_req_valid ) ( input_request A ) + USE SIGNAL ;
    - request_buffered ( input_request X ) ( request_gate A ) + USE SIGNAL ;
    - request_next ( request_gate Y ) ( u_north.request_valid D ) + USE SIGNAL ;
    - cl_rsp_valid ( PIN cl_rsp_valid ) ( output_valid X ) + USE SIGNAL ;
    - rsp_valid ( u_lanes.cl_rsp_valid Q ) ( output_valid A ) + USE SIGNAL ;
    - cl_rsp_data[0] ( PIN cl_rsp_data[0] ) ( output_data0 X ) + USE SIGNAL ;
    - rsp_data0 ( u_lanes.cl_rsp_data0 Q ) ( output_data0 A ) + USE SIGNAL ;
    - cl_fault[0] ( PIN cl_fault[0] ) ( output_fault0 X ) + USE SIGNAL ;
    - fault0 ( u_north.cl_fault0 Q ) ( output_fault0 A ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_partition0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_partition0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_partition0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_partition0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_partition0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_partition0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_partition0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_partition0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_partition1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_partition1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_partition1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_partition1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_partition1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_partition1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_partition1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_partition1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_partition2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_partition2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_partition2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_partition2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_partition2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_partition2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_partition2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_partition2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_partition3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_partition3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_partition3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_partition3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_partition3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_partition3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_partition3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_partition3 scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
