# the last partition moved 20 um east, into its column's gap
/ u_partition3 /s/( 1786640 /( 1806640 /
