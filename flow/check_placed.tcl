source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set report [open $report_dir/$::env(STAGE).placed.rpt w]
set faults 0

proc fault {text} {
  global faults report
  incr faults
  puts $report $text
  puts "check: $text"
}

# supplies: every supply pin of every cell on a supply net of its own kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind != "POWER" && $kind != "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] != $kind} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts $report "supply pins: $supply_pins"

# macros: placed inside the core, unrotated and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro [$inst getName] is rotated ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts $report "macros: [llength $macros]"

close $report
if {$faults > 0} {
  error "check: $faults faults in $::env(STAGE), see $report_dir/$::env(STAGE).placed.rpt"
}
puts "check: $::env(STAGE) has $supply_pins supply pins on their nets and [llength $macros] legal macros"
