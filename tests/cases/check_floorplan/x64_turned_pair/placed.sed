# the west column's quad 2 turned to face south, away from its pair channel
/ u_pair4\.u_sram\.u_sram /s/ FS ;$/ N ;/
