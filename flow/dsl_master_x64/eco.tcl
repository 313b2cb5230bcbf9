source flow/dsl_master/eco.tcl
