set pdn_top_layer M7
# supplies enter the top on its M7 straps
set pdn_pin_layers {M7}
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

# partitions in lane order along the south edge, facing their PHYs, above a band of rows for the PHY ports' buffers
set lanes [instances_of rtm_lane]
if {[llength $lanes] != 8} {
  error "floorplan: [llength $lanes] partitions found, 8 expected"
}
set pitch [expr {$partition_width + $partition_channel}]
set partition_y [expr {$core_y + $partition_band}]
foreach entry $lanes {
  lassign $entry index inst
  place_fixed $inst [expr {$core_x + $index * $pitch}] $partition_y R0
}

# no cells in the channels, which carry only wires; the band below stays open across them
foreach entry [lrange $lanes 0 end-1] {
  lassign $entry index inst
  set left [expr {$core_x + $index * $pitch + $partition_width}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($partition_y * $dbu)}] \
    [expr {round(($left + $partition_channel) * $dbu)}] [expr {round(($partition_y + $partition_height) * $dbu)}]
}

# slice columns narrower than the partitions, packed toward the die's ends, leave a centre column above partitions 3 and 4
set centre_width 60.0
set slice_width [expr {floor(($core_width - $centre_width) / 8 / 0.432) * 0.432}]
set strip_y [expr {$partition_y + $partition_height}]
set core_top [expr {$core_y + $core_height}]
proc slice_left {index} {
  global core_x core_width slice_width
  if {$index < 4} {
    return [expr {$core_x + $index * $slice_width}]
  }
  return [expr {$core_x + $core_width - (8 - $index) * $slice_width}]
}

# each SRAM at its slice's outer end, pins toward the slice and the centre
set sram_y [expr {$strip_y + $partition_gap}]
set srams [instances_of fakeregfile_64x64]
if {[llength $srams] != 8} {
  error "floorplan: [llength $srams] SRAMs found, 8 expected"
}
foreach entry $srams {
  lassign $entry index inst
  set sram_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set left [slice_left $index]
  if {$index < 4} {
    # pins on the macro's west edge, mirrored to face east
    place_fixed $inst [expr {$left + 2.16}] $sram_y MY
  } else {
    place_fixed $inst [expr {$left + $slice_width - $sram_width - 2.16}] $sram_y R0
  }
}

# no fence holds a slice: its flops and gates follow their wires to partition K's north pins and to SRAM K,
# and a fence would bar the centre's logic from the columns
