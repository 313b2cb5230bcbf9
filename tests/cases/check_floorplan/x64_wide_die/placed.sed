# the die 40 um wider than the slot allows
s/^DIEAREA ( 0 0 ) ( 2170880 1840860 ) ;/DIEAREA ( 0 0 ) ( 2240000 1840860 ) ;/
