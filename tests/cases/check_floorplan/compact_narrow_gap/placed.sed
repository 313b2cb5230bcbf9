# lane 1's column 10 um west, into lane 0's gap, which leaves lane 1's pins off its own gap too
/ u_bank\(1\|5\|9\|13\)\.u_sram\.u_sram /s/( 539040 /( 529040 /
