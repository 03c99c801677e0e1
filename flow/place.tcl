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

# the bypass's output gate drives the root of the tree, and one size up takes about 15 ps off the clock at SS
foreach {instance cell} $::env(HELD_RESIZE) {
  replace_cell [get_cells $instance] $cell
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

# Spare groups stand where the first placement put the logic, fixed before the timed placement, which then
# places the logic round them rather than being pushed aside by them afterwards.
source $::env(FLOW_DIR)/spares.tcl
insert_spares $::env(SPARE_CELLS) $::env(SPARE_TIES) {*}$::env(SPARE_PITCH) $::env(SPARE_UNITS) $::env(SPARE_RADIUS) \
  $::env(SPARE_BY_ROWS) $report_dir/spares.rpt
global_connect

# placement with the chains, driven by timing
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# each revision bit's two tie cells side by side where its loads pulled the one in use
if {$::env(REVISION_PREFIX) ne ""} {
  place_revision_pairs $::env(REVISION_PREFIX)
}

# A buffer at each port that meets only a hardened block's pins, at the port itself: the legalization below
# puts it in the rows nearest the port, which at the top is the band under the partitions. Held like the
# input buffers above.
set edge_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] != "SIGNAL" || $net == "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set masters [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
  if {[llength $masters] == 0} {
    continue
  }
  set blocks_only [expr {[lsearch -exact [lmap master $masters { $master isBlock }] 0] < 0}]
  if {$blocks_only && [$bterm getIoType] in {INPUT OUTPUT}} {
    set name [regsub -all {[][]} [$bterm getName] _]
    set pin [$bterm getBBox]
    set location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
    lappend edge_buffers [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  }
}
if {[llength $edge_buffers] > 0} {
  set_dont_touch $edge_buffers
}
puts "place: [llength $edge_buffers] ports at hardened blocks buffered"

# Repair buffers the listed test controls as if they switched, since sign-off limits their slew although every
# mode holds them still by case analysis, which repair honours. The mode's values come back after.
set held_values {}
foreach port [get_ports -quiet $::env(REPAIR_HELD_PORTS)] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held_values $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design
foreach {port value} $held_values {
  set_case_analysis $value $port
}

# Later repairs see no slew on these nets while the modes hold them, and shrank their repeaters as cells with
# slack to spare, so the repeaters stay as sized here.
set nets [lmap port [get_ports -quiet $::env(REPAIR_HELD_PORTS)] { [$block findBTerm [get_name $port]] getNet }]
set held_repeaters 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held_repeaters
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "place: $held_repeaters repeaters on held test controls kept as sized"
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
