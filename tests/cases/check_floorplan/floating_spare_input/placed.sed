# one input of a spare nand gate left off its group's tie
/^    - spare_north0_low /s/ ( spare_north0_4 B )//
