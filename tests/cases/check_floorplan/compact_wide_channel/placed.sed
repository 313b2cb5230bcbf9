# the outer partitions each 0.5 um outwards, so that the row stays centred with two channels of 40.34 um
/ u_partition0 /s/( 156000 /( 155500 /
/ u_partition3 /s/( 1683840 /( 1684340 /
