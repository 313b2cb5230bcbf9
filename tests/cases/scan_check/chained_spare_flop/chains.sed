s/ u_register_bus\.selected\$_DFF_PN0_$/ spare_r0c0_12/
