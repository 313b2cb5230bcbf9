# a spare flop shown as used, with neither a function nor a register
/^spare_north0_12,/s/,no,,$/,yes,,/
