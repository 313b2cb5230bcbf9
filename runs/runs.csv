level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
dsl_partition,1,15ce249,final,0.314,0.000,0.069,0,0,238441
