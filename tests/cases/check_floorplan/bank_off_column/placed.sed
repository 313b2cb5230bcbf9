# bank 8 stands 10 um west of the rest of lane 0's column
/ u_bank8\.u_sram\.u_sram /s/( 20000 /( 10000 /
