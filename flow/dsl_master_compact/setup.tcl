source flow/dsl_master/setup.tcl

# reports
# the read's stage paths and the north pins' wires; the nets through the gaps and along the strips
# against their derivation
set stage_reports {
  place {flow/dsl_master/paths.tcl}
  groute {flow/dsl_master_compact/gaps.tcl flow/dsl_master/paths.tcl}
  final {flow/dsl_master/paths.tcl}
}
