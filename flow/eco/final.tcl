source flow/lib/load.tcl
source flow/lib/report.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/$level.lef

annotate_extracted $build/6_final.spef
report_stage eco_final
report_endpoints {func shift}
