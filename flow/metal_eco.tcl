source $::env(FLOW_DIR)/setup.tcl

read_stage $::env(ECO_START)
source $platform/setRC.tcl
set block [ord::get_db_block]
# A fix may keep the upper metals off its mask set: its nets are routed up to ECO_TOP_LAYER.
set eco_top_layer $::env(TOP_ROUTING_LAYER)
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set eco_top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal M2-$eco_top_layer -clock M4-$eco_top_layer
run_hook metal_eco

# every cell's master and place, and every net's wiring, as released
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_wires {} {
  set wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $code
  }
  return $wires
}

set start_places [cell_places]
set start_wires [net_wires]

# operations of a change list, on pins and nets only
set touched_nets {}
set freed_pins {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_pin {inst_name pin_name} {
  set pin [[find_inst $inst_name] findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
    error "metal eco: $inst_name has no signal pin $pin_name"
  }
  return $pin
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

# dont_touch keeps repairs off the spares and tie cells; the change list may still rewire them
proc edit_pin {term net action} {
  set inst [$term getInst]
  set guards [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$action eq "connect"} {
    $term connect $net
  } else {
    $term disconnect
  }
  $inst setDoNotTouch [lindex $guards 0]
  $net setDoNotTouch [lindex $guards 1]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists"
  }
  touch [odb::dbNet_create $::block $name]
}

proc eco_disconnect {inst pin} {
  set term [find_pin $inst $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst/$pin is not connected"
  }
  touch $net
  edit_pin $term $net disconnect
  lappend ::freed_pins [pin_name $term]
}

proc eco_connect {inst pin net_name} {
  set term [find_pin $inst $pin]
  if {[$term getNet] ne "NULL"} {
    error "metal eco: $inst/$pin is on [[$term getNet] getName]; disconnect it first"
  }
  set net [find_net $net_name]
  if {[$term isOutputSignal] && [llength [drivers $net]] > 0} {
    error "metal eco: $net_name is driven by [drivers $net] already"
  }
  edit_pin $term $net connect
  touch $net
  set ::freed_pins [lsearch -all -inline -exact -not $::freed_pins [pin_name $term]]
}

# every input pin of one net moves to another
proc eco_move_loads {from_net to_net} {
  set from [find_net $from_net]
  find_net $to_net
  if {[llength [$from getBTerms]] > 0} {
    error "metal eco: $from_net reaches a port, which a metal change cannot move"
  }
  if {[llength [eco_loads $from_net]] == 0} {
    error "metal eco: $from_net has no loads to move"
  }
  foreach term [$from getITerms] {
    if {[$term isInputSignal]} {
      set inst [[$term getInst] getName]
      set pin [[$term getMTerm] getName]
      eco_disconnect $inst $pin
      eco_connect $inst $pin $to_net
    }
  }
}

# queries for a change list
proc eco_net {inst pin} {
  set net [[find_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc eco_loads {net_name} {
  set loads {}
  foreach term [[find_net $net_name] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]]
    }
  }
  return $loads
}

proc eco_nearest {inst pattern} {
  lassign [centre [find_inst $inst]] x y
  set best ""
  foreach other [$::block getInsts] {
    if {![string match $pattern [$other getName]]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$other getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no instance matches $pattern"
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend found [pin_name $term]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found [$port getName]
    }
  }
  return $found
}

# the router keeps the wires of untouched nets and updates the global routes of edited ones
global_route -start_incremental

# The change list runs in an interpreter that knows only the operations above, so that it cannot add,
# remove, move or resize a cell.
set changes [interp create -safe]
foreach command {eco_create_net eco_disconnect eco_connect eco_move_loads eco_net eco_loads eco_nearest} {
  interp alias $changes $command {} $command
}
interp invokehidden $changes source $::env(ECO_CHANGES)
interp delete $changes

if {[llength $freed_pins] > 0} {
  error "metal eco: pins left open: $freed_pins"
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[llength [drivers $net]] > 1} {
    error "metal eco: $name has several drivers: [drivers $net]"
  }
  if {[llength [drivers $net]] == 0 && [llength [$net getITerms]] > 0} {
    error "metal eco: $name has loads and no driver"
  }
}

# The trial for the frozen check moves one cell by one placement site onto a fill cell beside it, so that no
# pin lands on another cell's metal. ECO_MOVE may be a pattern: the first cell by name with fill beside it moves.
set moved_cell ""
if {[info exists ::env(ECO_MOVE)] && $::env(ECO_MOVE) ne ""} {
  set fill_starts {}
  set fill_ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      dict set fill_starts "[$box xMin] [$box yMin]" 1
      dict set fill_ends "[$box xMax] [$box yMin]" 1
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach name [lsort [lmap inst [$block getInsts] {
      if {![string match $::env(ECO_MOVE) [$inst getName]]} continue
      $inst getName
    }]] {
    set box [[$block findInst $name] getBBox]
    if {[dict exists $fill_starts "[$box xMax] [$box yMin]"]} {
      set step $site_width
    } elseif {[dict exists $fill_ends "[$box xMin] [$box yMin]"]} {
      set step -$site_width
    } else {
      continue
    }
    set moved_cell $name
    break
  }
  if {$moved_cell eq ""} {
    error "metal eco: no cell matching $::env(ECO_MOVE) has a fill cell beside it"
  }
  set inst [$block findInst $moved_cell]
  lassign [$inst getLocation] x y
  set guard [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch $guard
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      touch [$term getNet]
    }
  }
}

# new routes for the touched nets only
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/metal_eco.drc.rpt -verbose 1

# cells and wires against the release
set final_places [cell_places]
set added [llength [lmap name [dict keys $final_places] {if {[dict exists $start_places $name]} continue; set name}]]
set removed [llength [lmap name [dict keys $start_places] {if {[dict exists $final_places $name]} continue; set name}]]
set resized 0
set moved 0
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    continue
  }
  set now [dict get $final_places $name]
  if {[lindex $place 0] ne [lindex $now 0]} {
    incr resized
  } elseif {$place ne $now} {
    incr moved
  }
}

set final_wires [net_wires]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $final_wires]]] {
  if {![dict exists $start_wires $name] || ![dict exists $final_wires $name]
      || [dict get $start_wires $name] ne [dict get $final_wires $name]} {
    lappend rerouted $name
  }
}

set violations 0
set drc_report [open $report_dir/metal_eco.drc.rpt]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_report

set report [open $report_dir/metal_eco.rpt w]
puts $report "start $::env(ECO_START)"
puts $report "changes $::env(ECO_CHANGES)"
puts $report "moved_cell [expr {$moved_cell eq "" ? "none" : $moved_cell}]"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_changed [llength $touched_nets]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "route_violations $violations"
puts $report "changed: [lsort $touched_nets]"
puts $report "rerouted: $rerouted"
close $report
puts "metal eco: cells added $added, removed $removed, resized $resized, moved $moved; nets changed [llength $touched_nets], rerouted [llength $rerouted]; route violations $violations"

# only the trial's one cell may have moved
if {$added || $removed || $resized || $moved != ($moved_cell ne "")} {
  error "metal eco: cells added $added, removed $removed, resized $resized, moved $moved"
}

write_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/final.spef

# scan chains as wired now, from each scan input port to its output port
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  source $::env(FLOW_DIR)/scan.tcl

  # the scan pins and output ports that a net reaches, through buffers and inverters, with their inversions
  proc scan_loads {net inversions} {
    set found {}
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} {
        lappend found [list PORT [$port getName] $inversions]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list FLOP $inst $inversions]
      } elseif {[regexp {^DLL} $master] && $pin eq "D" && [string match "scan_lockup_*" [$inst getName]]} {
        lappend found [list LOCKUP $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[scan_loads $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
    return $found
  }

  set out [open $report_dir/scan_chains.rpt w]
  set trees {}
  set lines {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [expr {$::env(SCAN_FIRST) + $chain}]
    set scan_in "$::env(SCAN_IN)\[$port\]"
    set scan_out "$::env(SCAN_OUT)\[$port\]"
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    set lockups 0
    set inversions 0
    set first ""
    set last ""
    while {1} {
      set next [scan_loads $net 0]
      if {[llength $next] != 1} {
        error "metal eco: chain $chain reaches [llength $next] scan inputs after [expr {$last eq "" ? $scan_in : $last}]"
      }
      lassign [lindex $next 0] kind item path_inversions
      incr inversions $path_inversions
      if {$kind eq "PORT"} {
        if {$item ne $scan_out} {
          error "metal eco: chain $chain ends on $item"
        }
        break
      }
      set last [$item getName]
      if {$kind eq "LOCKUP"} {
        incr lockups
        set net [[$item findITerm Q] getNet]
        continue
      }
      incr flops
      incr inversions
      if {$first eq ""} {
        set first $last
      }
      dict incr trees [clock_root [[$item findITerm CLK] getNet]]
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "metal eco: chain $chain stops at $last, whose QN is open"
      }
    }
    lappend lines "chain $chain $scan_in $scan_out flops $flops lockups $lockups inverting [expr {$inversions % 2}]"
    lappend lines "  first $first" "  last $last"
  }
  dict for {root count} $trees {
    puts $out "tree $root flops $count"
  }
  puts $out [join $lines \n]
  close $out
}

# setup and hold through every changed net, in each mode at each late corner
if {[info exists ::env(MODES)] && $::env(MODES) ne ""} {
  set ::clock_tree_built 1
  read_modes $::env(SDC_PATTERN) $::env(MODES)
  read_spef $result_dir/final.spef
  set timed [lsearch -all -inline -not -regexp $touched_nets {^(u_regs\.u_revision\.|spare_\d+_(low|high)$)}]
  set out [open $report_dir/metal_eco.timing.rpt w]
  puts $out "net\tscene\tsetup_ns\thold_ns"
  foreach mode $::env(MODES) {
    set_mode $mode
    foreach corner $corners {
      set scene ${mode}_$corner
      foreach name $timed {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $net] == 0} {
          set net [get_nets -quiet $name]
        }
        set slacks {}
        foreach check {max min} {
          set paths [find_timing_paths -through $net -path_delay $check -scenes $scene -group_path_count 1]
          lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts $out "$name\t$scene\t[join $slacks \t]"
      }
    }
  }
  close $out
}
