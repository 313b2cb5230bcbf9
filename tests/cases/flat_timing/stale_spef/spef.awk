# the partition's parasitics unchanged, but dated before its netlist
{ print }
