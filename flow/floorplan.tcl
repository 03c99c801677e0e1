source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design $design

# scan flops in place of the plain ones, before the constraints name their pins; stitched after the first placement
scan_swap_flops $::env(SCAN_ENABLE) $::env(SCAN_EXCLUDED_CLOCKS) $report_dir/scan_swap.rpt
read_constraints $::env(SDC)

# core from the synthesized area, see core.tcl
source $result_dir/core.tcl
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# cells whose names match a pattern are kept in a box, in um, where others may stand too
proc keep_in_box {name pattern box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell matches $pattern for $name"
  }
  puts "floorplan: $members cells of $pattern kept in $box"
}

# macros and placement guides, then where the clock switches stand
source $block_dir/floorplan.tcl
source $block_dir/clock.tcl

# pins by interface, or where a released layout has them
source $::env(FLOW_DIR)/pins.tcl
if {$::env(PIN_FRAME) ne ""} {
  set added 0
  if {[file exists $block_dir/pins_added.tcl]} {
    source $block_dir/pins_added.tcl
  }
  pins_from_frame $::env(PIN_FRAME) $added
} else {
  source $block_dir/pins.tcl
  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks
}

# taps and endcaps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
write_stage 1_floorplan
