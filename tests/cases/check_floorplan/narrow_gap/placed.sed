# lane 0's column moved to the die's west edge and the partition row 49 um west, which leaves 1 um
# beside the first partition and no margin outside the column
/ u_bank\(0\|4\|8\|12\)\.u_sram\.u_sram /s/( 20000 /( 0 /
/ u_partition0 /s/( 466640 /( 417640 /
/ u_partition1 /s/( 906640 /( 857640 /
/ u_partition2 /s/( 1346640 /( 1297640 /
/ u_partition3 /s/( 1786640 /( 1737640 /
