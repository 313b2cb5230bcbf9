# repair on the corners' extraction
source flow/lib/routed_repair.tcl
