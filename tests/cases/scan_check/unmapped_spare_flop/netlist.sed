# the register bus select flop renamed as a spare flop, which stays in its chain
s/^ sg13g2_sdfrbpq_\([0-9]\) \\u_register_bus\.selected\$_DFF_PN0_ / sg13g2_sdfrbpq_\1 spare_r0c0_12 /
