set pdn_top_layer M7
set pdn_pin_layers {}
set pdn_m5_pitch 4.32
set pdn_m6_pitch 4.32
set pdn_m7_pitch 8.64

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc lane_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  return $index
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [lane_index $inst] $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

proc place_fixed {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# partitions in lane order along the south edge, facing their PHYs
set lanes [instances_of rtm_lane]
if {[llength $lanes] != 8} {
  error "floorplan: [llength $lanes] partitions found, 8 expected"
}
set pitch [expr {$partition_width + $partition_channel}]
foreach entry $lanes {
  lassign $entry index inst
  place_fixed $inst [expr {$core_x + $index * $pitch}] $core_y R0
}

# no cells in the channels, which carry only wires
foreach entry [lrange $lanes 0 end-1] {
  lassign $entry index inst
  set left [expr {$core_x + $index * $pitch + $partition_width}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round(($left + $partition_channel) * $dbu)}] [expr {round(($core_y + $partition_height + $partition_gap) * $dbu)}]
}

# each SRAM behind its partition at the column's outer end, pins toward its slice and the centre
set sram_y [expr {$core_y + $partition_height + $partition_gap}]
set srams [instances_of fakeregfile_64x64]
if {[llength $srams] != 8} {
  error "floorplan: [llength $srams] SRAMs found, 8 expected"
}
foreach entry $srams {
  lassign $entry index inst
  set sram_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$index < 4} {
    # pins on the macro's west edge, mirrored to face east
    place_fixed $inst [expr {$core_x + $index * $pitch + 2.16}] $sram_y MY
  } else {
    place_fixed $inst [expr {$core_x + $index * $pitch + $partition_width - $sram_width - 2.16}] $sram_y R0
  }
}
