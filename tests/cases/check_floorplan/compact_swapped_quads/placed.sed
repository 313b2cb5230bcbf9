# lane 3's upper pair placed the other way up: quad 3 low and facing south, quad 2 above it facing north
/ u_bank11\.u_sram\.u_sram /s/( 1863360 1355420 ) FS/( 1863360 1583820 ) N/
/ u_bank15\.u_sram\.u_sram /s/( 1863360 1583820 ) N/( 1863360 1355420 ) FS/
