# the partition row 24 um east of the middle of the columns, with its channels as released
/ u_partition0 /s/( 156000 /( 180000 /
/ u_partition1 /s/( 665280 /( 689280 /
/ u_partition2 /s/( 1174560 /( 1198560 /
/ u_partition3 /s/( 1683840 /( 1707840 /
