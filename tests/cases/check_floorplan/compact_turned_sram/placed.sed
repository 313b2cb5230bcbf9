# lane 2's quad 1 turned to face north, away from its pair channel
/ u_bank6\.u_sram\.u_sram /s/ N ;$/ FS ;/
