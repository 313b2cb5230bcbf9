# lane 0's column moved east to leave 1 um beside the first partition
/ u_bank\(0\|4\|8\|12\)\.u_sram\.u_sram /s/( 20000 /( 49000 /
