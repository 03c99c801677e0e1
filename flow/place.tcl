source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

read_stage $result_dir/1_floorplan.odb
read_constraints $::env(SDC)
run_hook place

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
