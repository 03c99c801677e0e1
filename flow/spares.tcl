proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc standard_cell_centers {with_ports} {
  set centers {}
  set block [ord::get_db_block]
  if {$with_ports} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] != "SIGNAL"} {
        continue
      }
      set box [$bterm getBBox]
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        port:[$bterm getName]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]]
  }
  return $centers
}

proc nearest_center {centers x y} {
  set best ""
  set best_distance ""
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $center
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc free_row_at {x y boxes} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# Groups stand on a regular grid wherever cells sit, one more at each unit where fixes are likeliest, and
# more wherever a cell is still beyond the covering radius. Positions are those of the first placement. Where
# rows fill only later, a grid point on a free row keeps its place and the signal ports count as cells.
proc spare_anchors {centers pitch_x pitch_y units radius by_rows} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set reach [expr {hypot($step_x, $step_y) / 2}]
  set anchors {}

  # regular grid
  set boxes [fixed_boxes]
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
      if {$by_rows && [free_row_at $x $y $boxes]} {
        lappend anchors [list $x $y grid]
        continue
      }
      lassign [nearest_center $centers $x $y] center distance
      if {$center eq "" || $distance > $reach} {
        continue
      }
      # two grid points that snap to one spot make one group
      set taken 0
      foreach anchor $anchors {
        if {hypot([lindex $anchor 0] - [lindex $center 0], [lindex $anchor 1] - [lindex $center 1]) < $reach / 2} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend anchors [list [lindex $center 0] [lindex $center 1] grid]
      }
    }
  }

  # likely fixes
  foreach unit $units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach center $centers {
      if {[string match "$unit.*" [lindex $center 2]]} {
        set sum_x [expr {$sum_x + [lindex $center 0]}]
        set sum_y [expr {$sum_y + [lindex $center 1]}]
        incr count
      }
    }
    if {$count == 0} {
      error "spares: no cell of unit $unit"
    }
    lassign [nearest_center $centers [expr {$sum_x / $count}] [expr {$sum_y / $count}]] center
    lappend anchors [list [lindex $center 0] [lindex $center 1] $unit]
  }

  # cover the cells still too far away, farthest first
  set limit [expr {$radius * $dbu}]
  set distances {}
  foreach center $centers {
    lassign $center cx cy
    set nearest ""
    foreach anchor $anchors {
      set distance [expr {hypot([lindex $anchor 0] - $cx, [lindex $anchor 1] - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  while {1} {
    set farthest -1
    set farthest_distance 0
    set index 0
    foreach distance $distances {
      if {$distance > $farthest_distance} {
        set farthest $index
        set farthest_distance $distance
      }
      incr index
    }
    if {$farthest_distance <= $limit} {
      break
    }
    lassign [lindex $centers $farthest] ax ay
    lappend anchors [list $ax $ay cover]
    set updated {}
    foreach center $centers distance $distances {
      lappend updated [expr {min($distance, hypot([lindex $center 0] - $ax, [lindex $center 1] - $ay))}]
    }
    set distances $updated
  }
  return $anchors
}

# boxes that a spare may not overlap: fixed cells such as taps, blocks and SRAMs, and hard blockages
proc fixed_boxes {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc row_near {x y} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax] + 1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Cells go on free sites of the anchor's row and the row above (below at the core's top edge), left to right
# from about the anchor, and stay fixed from then on.
proc place_fixed_group {members anchor_x anchor_y boxes_name {row_count 2}} {
  upvar $boxes_name boxes
  set row [row_near $anchor_x $anchor_y]
  set height [[$row getSite] getHeight]
  set rows [list $row]
  if {$row_count > 1} {
    set above [row_near $anchor_x [expr {[[$row getBBox] yMax] + $height / 2}]]
    set below [row_near $anchor_x [expr {[[$row getBBox] yMin] - $height / 2}]]
    if {[[$above getBBox] yMin] == [[$row getBBox] yMax]} {
      lappend rows $above
    } elseif {[[$below getBBox] yMax] == [[$row getBBox] yMin]} {
      lappend rows $below
    }
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set share [expr {($width + [llength $rows] - 1) / [llength $rows]}]
  set queue $members
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set x [expr {[$box xMin] + max(0, (min($anchor_x, [$box xMax] - $share) - $share / 2 - [$box xMin]) / $site) * $site}]
    set used 0
    while {[llength $queue] > 0 && ($used < $share || $row eq [lindex $rows end])} {
      set inst [lindex $queue 0]
      set cell_width [[$inst getMaster] getWidth]
      set blocked 1
      while {$blocked} {
        set blocked 0
        foreach other $boxes {
          lassign $other ox0 oy0 ox1 oy1
          if {$x < $ox1 && $x + $cell_width > $ox0 && $y < $oy1 && $y + $height > $oy0} {
            set x [expr {[$box xMin] + (($ox1 - [$box xMin] + $site - 1) / $site) * $site}]
            set blocked 1
            break
          }
        }
      }
      if {$x + $cell_width > [$box xMax]} {
        error "spares: no room in the row at [ord::dbu_to_microns $y] for [$inst getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend boxes [list $x $y [expr {$x + $cell_width}] [expr {$y + $height}]]
      incr x $cell_width
      incr used $cell_width
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "spares: [llength $queue] cells of a group found no room"
  }
}

# Every input of a group hangs on one of its two tie cells, a low and a high one, so a metal change can free any
# input by cutting its branch, and a fix finds both constants in the group. Outputs stay open.
proc insert_spares {cells ties pitch_x pitch_y units radius by_rows report} {
  set block [ord::get_db_block]
  set centers [standard_cell_centers $by_rows]
  set anchors [spare_anchors $centers $pitch_x $pitch_y $units $radius $by_rows]
  set boxes [fixed_boxes]

  set out [open $report w]
  set group 0
  set area 0
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y reason
    set prefix [format "spare_%02d" $group]
    set tie_nets {}
    set members {}
    foreach entry $ties {
      lassign [split $entry :] kind master_name value
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      set net [odb::dbNet_create $block ${prefix}_$value]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] == "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend tie_nets $net
      lappend members $inst
    }

    set gates {}
    set input_count 0
    foreach entry $cells {
      lassign [split $entry :] kind master_name
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr input_count
        }
      }
      lappend gates $inst
    }
    set half [expr {($input_count + 1) / 2}]
    set inputs 0
    foreach inst $gates {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {$inputs < $half ? 0 : 1}]]
        incr inputs
      }
    }
    lappend members {*}$gates
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }

    place_fixed_group $members $anchor_x $anchor_y boxes
    foreach inst $members {
      $inst setDoNotTouch 1
      incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    puts $out [format "%s %.3f %.3f %s %d cells %d inputs" $prefix [ord::dbu_to_microns $anchor_x] \
      [ord::dbu_to_microns $anchor_y] $reason [llength $members] $inputs]
    incr group
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set share [expr {100.0 * $area / $total}]
  puts $out [format "groups %d area %.2f um2 share %.2f%%" $group [expr {double($area) / $dbu / $dbu}] $share]
  close $out
  puts [format "spares: %d groups, %.2f%% of the standard-cell area" $group $share]
}

# The tie cell of each revision bit that drives nothing goes beside the one that does, so the bit changes by
# moving one wire in metal.
proc place_revision_pairs {prefix} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst $prefix.u_high_$bit]
    set low [$block findInst $prefix.u_low_$bit]
    if {$high == "NULL" || $low == "NULL"} {
      error "spares: revision bit $bit has no pair of tie cells under $prefix"
    }
    set used {}
    set unused {}
    foreach inst [list $high $low] {
      set net [[lindex [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getNet]
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        lappend used $inst
      } else {
        lappend unused $inst
      }
    }
    if {[llength $used] != 1} {
      error "spares: revision bit $bit has [llength $used] driving tie cells"
    }
    set boxes [fixed_boxes]
    lassign [[lindex $used 0] getLocation] x y
    place_fixed_group [list [lindex $used 0] [lindex $unused 0]] $x $y boxes 1
    $high setDoNotTouch 1
    $low setDoNotTouch 1
  }
  puts "spares: 8 revision pairs placed side by side"
}
