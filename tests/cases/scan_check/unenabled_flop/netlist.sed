# the register bus select flop holds its scan enable low
/^ sg13g2_sdfrbpq_[0-9] \\u_register_bus\.selected\$_DFF_PN0_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
