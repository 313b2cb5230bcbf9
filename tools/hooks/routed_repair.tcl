lassign [split $::signal_layers -] bottom top
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
  -design_args [list -slew_margin $::slew_margin] \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
