source flow/dsl_master/pins.tcl
