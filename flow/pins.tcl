# port names of a pattern list, buses in index order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {[llength $found] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# ports of one interface in order along a stretch of an edge, as fractions of the die's edge
proc pins_on_edge {edge from to patterns} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$edge == "top" || $edge == "bottom"} {
    set length [expr {double([$die dx]) / $dbu}]
  } else {
    set length [expr {double([$die dy]) / $dbu}]
  }
  set start [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set names [port_names $patterns]
  set_io_pin_constraint -region $edge:$start-$end -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  return [llength $names]
}
