# the lower pair's upper SRAM of lane 0 turned to face south, away from its pair
/ u_bank4\.u_sram\.u_sram /s/ N ;$/ FS ;/
