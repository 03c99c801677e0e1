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

# A buffer at every input that meets logic, since the driver outside sees one pin, and a partition's
# pin buffers its own. Repairs would take the buffers out again, so they are held.
unset_dont_touch $held
set port_buffers {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" || $net == "NULL"} {
    continue
  }
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[][]} [$bterm getName] _]
    set pin [$bterm getBBox]
    set location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  }
}
set_dont_touch $held
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "place: [llength $port_buffers] input ports buffered"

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
