# hold repair pads only the ends under the margin; by default it also pads ends that meet it narrowly
set ::hold_repair_options {-hold_missed_only}

# setup, hold and limits on extracted wires, each round routed again and undone if it loses
proc repair_on_extracted_wires {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $::hold_repair_options \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -output_drc $::report_dir/4_route.drc.rpt]
}

source $::env(PNR_HOOK_DIR)/power.tcl
