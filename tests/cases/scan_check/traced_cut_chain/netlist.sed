# the register bus select flop takes a constant in place of its chain neighbour
/^ sg13g2_sdfrbpq_[0-9] \\u_register_bus\.selected\$_DFF_PN0_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
