# the netlist as released, whose spare flops are all in no chain
