source flow/dsl_master/pdn.tcl
