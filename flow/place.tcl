source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

read_stage $result_dir/1_floorplan.odb
read_constraints $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
run_hook place

# the clock switches' gates, output stage and test bypass stay as the rtl chose them, for matched edges
set held [get_cells $::env(HELD_CELLS)]
if {[llength $held] == 0} {
  error "place: no cell matches $::env(HELD_CELLS)"
}
set_dont_touch $held
puts "place: [llength $held] clock switch cells held"

# first placement, for the scan order
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_FIRST) $::env(SCAN_IN) $::env(SCAN_OUT) $::env(SCAN_BAND) \
  $::env(SCAN_END_TREE) $report_dir/scan_chains.rpt
write_scan_order $report_dir/scan_order.tsv

# placement with the chains, driven by timing
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair on estimated wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage 2_place
