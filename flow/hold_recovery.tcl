set block [ord::get_db_block]
set recovery_spef $result_dir/4_route.recovery.spef
set scenes {}
foreach mode $::env(MODES) {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

# worst setup and hold of each scene
proc scene_slacks {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      if {$path ne ""} {
        lappend lines [format "%-12s %-5s %8.1f  %s" $scene $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $lines
}

# the detailed routes, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $recovery_spef
read_spef $recovery_spef
file delete $recovery_spef
set slacks_before [scene_slacks $scenes]

# hold cells: the repair's own instances and every delay cell
set hold_cells {}
set hold_inputs {}
set hold_outputs {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {([regexp {^hold[0-9]+$} $name] || [get_property $cell ref_name] in $::env(DELAY_CELLS))
      && [get_property $cell is_buffer] && ![[$block findInst $name] isDoNotTouch]} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict set hold_cells $name $output
    dict set hold_inputs [get_full_name $input] $name
    dict set hold_outputs [get_full_name $output] $name
  }
}
set hold_count [dict size $hold_cells]

# chains and their ends
set parents {}
set ends {}
dict for {name output} $hold_cells {
  set net [get_nets -of_objects $output]
  set other_loads [llength [get_ports -quiet -of_objects $net]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_cell [get_full_name [get_cells -of_objects $load]]
    if {[dict exists $hold_cells $load_cell]} {
      dict set parents $load_cell $name
    } else {
      incr other_loads
    }
  }
  if {$other_loads > 0} {
    lappend ends $name
  }
}

# The worst hold path through each chain end, in each scene, has its slack over the margin and a guard for the
# new wires to give. Every hold cell on that path, of this chain or another, would take from it the delay from
# its input to the next hold cell's input or to its own output.
set recovery_limit [expr {$::env(HOLD_MARGIN) + $::env(HOLD_RECOVERY_GUARD)}]
set budgets {}
set costs {}
set behind {}
foreach end $ends {
  set cell $end
  dict lappend behind $cell $end
  while {[dict exists $parents $cell]} {
    set cell [dict get $parents $cell]
    dict lappend behind $cell $end
  }
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -through [dict get $hold_cells $end] -scenes $scene \
      -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set key [list $end $scene]
    dict set budgets $key [expr {[get_property $path slack] - $recovery_limit}]
    set cell ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$cell ne "" && [dict exists $hold_outputs $pin] && [dict get $hold_outputs $pin] eq $cell} {
        set leave $arrival
        continue
      }
      if {$cell ne ""} {
        dict set costs $cell $key [expr {([dict exists $hold_inputs $pin] ? $arrival : $leave) - $enter}]
        set cell ""
      }
      if {[dict exists $hold_inputs $pin]} {
        set cell [dict get $hold_inputs $pin]
        set enter $arrival
      }
    }
  }
}

# The cheapest cells go first, each while every path that it lies on stays within its slack. A chain that no
# scene times keeps its cells, since sign-off may time what this session does not.
set order {}
dict for {cell by_path} $costs {
  lappend order [list $cell [tcl::mathfunc::max {*}[dict values $by_path]]]
}
set spent {}
set removals {}
foreach entry [lsort -real -index 1 $order] {
  set cell [lindex $entry 0]
  if {![dict exists $behind $cell]} {
    continue
  }
  set fits 1
  foreach end [dict get $behind $cell] {
    set timed 0
    foreach scene $scenes {
      if {[dict exists $budgets [list $end $scene]]} {
        incr timed
        if {![dict exists $costs $cell [list $end $scene]]} {
          set fits 0
        }
      }
    }
    if {$timed == 0} {
      set fits 0
    }
  }
  dict for {key cost} [dict get $costs $cell] {
    set used [expr {[dict exists $spent $key] ? [dict get $spent $key] : 0.0}]
    if {$used + $cost > [dict get $budgets $key]} {
      set fits 0
    }
  }
  if {!$fits} {
    continue
  }
  dict for {key cost} [dict get $costs $cell] {
    dict set spent $key [expr {([dict exists $spent $key] ? [dict get $spent $key] : 0.0) + $cost}]
  }
  lappend removals $cell
}
puts "hold recovery: $hold_count hold cells with [llength $ends] chain ends, [llength $removals] to remove"

# drivers of the nets that remain
set drivers {}
foreach name $removals {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [[$term getInst] getName] ni $removals} {
        lappend drivers $term
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend drivers $term
      }
    }
  }
}

# remove_buffers strips every buffer of the design, clock trees too, when it gets an empty or unmatched list,
# so it is called only with hold cells found above, and the instances that went are counted
set slacks_after {}
if {[llength $removals] > 0} {
  set instance_count [llength [$block getInsts]]
  global_route -start_incremental
  remove_buffers {*}$removals
  set kept {}
  foreach name $removals {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set gone [expr {$instance_count - [llength [$block getInsts]]}]
  if {$gone != [llength $removals] - [llength $kept]} {
    error "hold recovery: $gone instances went for [expr {[llength $removals] - [llength $kept]}] hold cells"
  }
  if {[llength $kept] > 0} {
    puts "hold recovery: remove_buffers kept [llength $kept] of the [llength $removals] hold cells given"
    set removals [lmap name $removals {if {$name in $kept} continue; set name}]
  }

  # the joined nets routed anew
  foreach driver $drivers {
    set wire [[$driver getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/4_route.drc.rpt -verbose 1

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $recovery_spef
  read_spef $recovery_spef
  file delete $recovery_spef
  set slacks_after [scene_slacks $scenes]
}

# figures before the routed repair
set out [open $report_dir/hold_recovery.rpt w]
puts $out "hold cells $hold_count, chain ends [llength $ends], removed [llength $removals], margin\
  $::env(HOLD_MARGIN) ps, guard $::env(HOLD_RECOVERY_GUARD) ps"
puts $out "\nbefore removal"
puts $out [join $slacks_before \n]
puts $out "\nafter removal"
puts $out [join $slacks_after \n]
puts $out ""
foreach name $removals {
  puts $out "removed $name"
}
close $out
puts "hold recovery: [llength $removals] of $hold_count hold cells removed"
