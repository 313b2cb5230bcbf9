VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420480 11340 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 864 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - driver sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
    - load sg13g2_inv_1 + PLACED ( 410400 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - wire ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED Metal1 ( 410880 5460 ) Via1_XY
      NEW Metal2 ( 11040 5460 ) ( 410880 * )
      NEW Metal1 ( 11040 5460 ) Via1_XY ;
END NETS
END DESIGN
