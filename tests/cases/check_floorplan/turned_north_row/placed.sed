# lane 1's quad 3 SRAM turned like the south row
/ u_bank13\.u_sram\.u_sram /s/ N ;$/ FS ;/
