source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/3_cts.odb
set ::clock_tree_built 1
read_modes $::env(SDC_PATTERN) $::env(MODES)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
run_hook route

# global route; overflow stops the flow here
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, then route them again
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/4_route.global.rpt
report_worst_slack -min >> $report_dir/4_route.global.rpt
report_tns >> $report_dir/4_route.global.rpt
report_design_area >> $report_dir/4_route.global.rpt

# the detailed route only for a design that nearly meets setup on its global routes
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < -$::env(ROUTE_SLACK_FLOOR)} {
  error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps at global route, over the $::env(ROUTE_SLACK_FLOOR) ps allowed"
}

detailed_route -output_drc $report_dir/4_route.drc.rpt -verbose 1
if {$::env(HOLD_RECOVERY)} {
  source $::env(FLOW_DIR)/hold_recovery.tcl
}
source $::env(ROUTED_ECO)
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min
write_stage 4_route
