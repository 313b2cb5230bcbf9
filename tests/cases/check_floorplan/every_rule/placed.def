VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsl_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3500000 1000000 ) ;
ROW ROW_1 CoreSite 20160 330120 N DO 7000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 600120 N DO 7000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 516600 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - u_partition0 dsl_partition + FIXED ( 100000 10000 ) N ;
    - u_partition1 dsl_partition + FIXED ( 540000 10000 ) N ;
    - u_partition2 dsl_partition + FIXED ( 990000 10000 ) N ;
    - u_partition3 dsl_partition + FIXED ( 1430000 10000 ) N ;
    - u_bank0.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 400000 ) FS ;
    - u_bank1.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 437640 400000 ) FS ;
    - u_bank2.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 855280 400000 ) FS ;
    - u_bank3.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1272920 400000 ) N ;
    - u_bank4.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1690560 400000 ) FS ;
    - u_bank5.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2108200 400000 ) FS ;
    - u_bank6.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2525840 400000 ) FS ;
    - u_bank7.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2943480 400000 ) FS ;
    - u_bank8.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 700000 ) N ;
    - u_bank9.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 437640 700000 ) N ;
    - u_bank10.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 855280 700000 ) N ;
    - u_bank11.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1272920 700000 ) N ;
    - u_bank12.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1690560 700000 ) N ;
    - u_bank13.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2108200 700000 ) N ;
    - u_bank14.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2525840 700000 ) N ;
    - u_bank15.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2943480 700000 ) N ;
    - u_north.unswapped$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 100320 330120 ) N ;
    - below_0 sg13g2_buf_1 + PLACED ( 435840 330120 ) N ;
    - below_1 sg13g2_buf_1 + PLACED ( 435840 330120 ) N ;
    - below_2 sg13g2_buf_1 + PLACED ( 435840 330120 ) N ;
    - above_0 sg13g2_buf_1 + PLACED ( 435840 600120 ) N ;
    - above_1 sg13g2_buf_1 + PLACED ( 435840 600120 ) N ;
    - above_2 sg13g2_buf_1 + PLACED ( 435840 600120 ) N ;
END COMPONENTS
PINS 7 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 999640 ) N ;
    - cl_req_valid + NET cl_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200000 999640 ) N ;
    - sync_strobe + NET sync_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 999640 ) N ;
    - enc_rx[0] + NET enc_rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 360 ) N ;
    - enc_tx[0] + NET enc_tx[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 400000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -900 -900 ) ( 900 900 )
        + FIXED ( 900 500000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300000 ) N ;
END PINS
NETS 3 ;
    - cross_0 ( below_0 X ) ( above_0 A ) + USE SIGNAL ;
    - cross_1 ( below_1 X ) ( above_1 A ) + USE SIGNAL ;
    - cross_2 ( below_2 X ) ( above_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
