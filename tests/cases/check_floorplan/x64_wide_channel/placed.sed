# the outer partitions two sites out, so that the outer channels are 40.80 um and the row stays centred
/^    - u_partition0 /s/( 86880 /( 85920 /
/^    - u_partition3 /s/( 1614720 /( 1615680 /
