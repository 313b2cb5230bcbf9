# no blockage keeps lane 3's gap beside the east column's top SRAM
/^    - PLACEMENT + SOFT RECT ( 2046080 1598680 )/d
s/^BLOCKAGES 16 ;/BLOCKAGES 15 ;/
