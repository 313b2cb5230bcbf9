# the die widened east to 2.5:1, its area still within the goal
s/^DIEAREA ( 0 0 ) ( 2653280 1320000 ) ;/DIEAREA ( 0 0 ) ( 3300000 1320000 ) ;/
