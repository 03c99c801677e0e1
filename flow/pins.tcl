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

# every signal pin where a released layout has it, from that layout's frame
proc pins_from_frame {file {added 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set text [read [open $file]]
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $file"
  }
  set placed 0
  foreach entry [lrange [regexp -all -inline {\n\s*- [^\n]*(?:\n\s*\+[^\n]*)*} "\n$section"] 0 end] {
    if {[regexp {SPECIAL} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) } [string trimleft $entry \n] -> name] ||
        ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $entry -> x y]} {
      error "pins: can't read the pin in $file: [string trim $entry]"
    }
    set name [string map {\\ ""} $name]
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
      -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    incr placed
  }
  set ports [llength [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$placed + $added != $ports} {
    error "pins: $file places $placed pins and $added are added, the design has $ports"
  }
  puts "pins: $placed pins placed as in $file, $added added"
}

# a port that a frame predates, on the frame's layer and pin size, at a location in microns
proc pin_beside_frame {name layer x y width height} {
  place_pin -pin_name $name -layer $layer -placed_status -location [list $x $y] -pin_size [list $width $height]
}
