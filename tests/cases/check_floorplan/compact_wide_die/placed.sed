# the die 10 um wider than the slot, its height within it
s/^DIEAREA ( 0 0 ) ( 2308800 1825740 ) ;/DIEAREA ( 0 0 ) ( 2360000 1825740 ) ;/
