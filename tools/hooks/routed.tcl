# setup, hold and limits on extracted wires, each round routed again and undone if it loses
repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -hold_args $::hold_repair_options \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -output_drc $::report_dir/4_route.drc.rpt]
