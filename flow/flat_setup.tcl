set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set results [open $out_dir/results.txt w]
suppress_msg 1212

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

# kit cells at the session's one corner, and the SRAM's typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    # where the kit ships two releases of a library, the later one
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# netlists, the partition's once for all its instances
read_verilog $::env(LANE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design amur_rtm
  set partitions [get_cells -filter "ref_name == rtm_lane" *]
} else {
  link_design rtm_lane
  set partitions {}
}
result partitions [llength $partitions]

# parasitics, each partition's copy under its instance
if {$level eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(LANE_SPEF)
  }
} else {
  read_spef $::env(LANE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# an output that drives no load has no wire to extract, so only loaded drivers count against the annotation
set annotation [open $out_dir/annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
    result unannotated "$count drivers partially annotated"
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # a port's net carries the port's name, and the timer finds no net of a port object
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[llength $pin] == 0 || [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      result unannotated $name
    }
  }
}
close $annotation

# The timer reads each calling frame's command as a list to find the constraint's line, so the wrappers below
# call through uplevel with a command built as a list.
# The top's constraints were written for the partition's timing view: they disable the view's arcs and bound paths
# to its pins, which a flat netlist holds only as hierarchical pins that start and end no path. Such constraints are
# held back here, and each must be restated for the flat netlist by the partition's flat constraints.
set held_back {}
set restated {}

proc hierarchical {object} {
  expr {![catch {get_property $object is_hierarchical} value] && $value}
}

proc exception_points {arguments} {
  set points {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $index] -> edge kind]} {
      incr index
      foreach object [lindex $arguments $index] {
        lappend points $kind $object
      }
    }
  }
  return $points
}

proc exception_kind {command arguments} {
  set kind $command
  foreach flag {-setup -hold} {
    if {$flag in $arguments} {
      append kind " $flag"
    }
  }
  return $kind
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND $command] {
    set kind [exception_kind COMMAND $args]
    set throughs {}
    foreach {point object} [exception_points $args] {
      if {$point eq "through" && [hierarchical $object]} {
        lappend throughs [get_full_name $object]
      }
    }

    # partition pins among the start and end points are held back; the leaf points keep the exception
    set kept {}
    set emptied 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      lappend kept $word
      if {![regexp {^-(rise_|fall_)?(from|to)$} $word]} {
        continue
      }
      incr index
      set leaves {}
      foreach object [lindex $args $index] {
        if {[hierarchical $object]} {
          lappend ::held_back [list $kind [get_full_name $object]]
        } else {
          lappend leaves $object
        }
      }
      if {[llength $leaves] == 0} {
        set emptied 1
      }
      lappend kept $leaves
    }
    if {$emptied} {
      return
    }
    foreach pin $throughs {
      lappend ::restated [list $kind $pin]
    }
    uplevel 1 [linsert $kept 0 flat_COMMAND]
  }]
}

rename set_disable_timing flat_set_disable_timing
proc set_disable_timing {args} {
  set objects [lindex $args end]
  if {[llength $objects] == 1 && [hierarchical $objects]} {
    set from [lindex $args [expr {[lsearch $args -from] + 1}]]
    set to [lindex $args [expr {[lsearch $args -to] + 1}]]
    lappend ::held_back [list set_disable_timing [get_full_name $objects] $from $to]
    return
  }
  uplevel 1 [linsert $args 0 flat_set_disable_timing]
}

# the loads that pins reach through buffers and inverters, and the first other cell on the way, if any
proc buffer_tree {pins} {
  set loads [get_fanout -from $pins -flat -trace_arcs all -endpoints_only]
  set ends [dict create]
  foreach pin $loads {
    dict set ends $pin 1
  }
  set names [lmap pin $pins { get_full_name $pin }]
  foreach pin [get_fanout -from $pins -flat -trace_arcs all] {
    if {[dict exists $ends $pin] || [get_property $pin is_port] || [get_full_name $pin] in $names} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return [list $loads [get_full_name $cell]]
    }
  }
  return [list $loads {}]
}

# The kit's clock gates carry their only rising arc without a condition, and OpenSTA drops such an arc once another
# arc's condition holds, as it does with the enable or test enable at 1. The registers behind a gate would then go
# untimed in shift, where scan_en is 1. A value that reaches clock gates through buffers and inverters is therefore
# put on each of its other loads instead, as the value that the load had, and the gates' enable pins stay free.
rename set_case_analysis flat_set_case_analysis
proc set_case_analysis {args} {
  uplevel 1 [linsert $args 0 flat_set_case_analysis]
  set held [dict create]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
      dict set held $pin 1
    }
  }
  if {[dict size $held] == 0} {
    return
  }

  set objects [lindex $args end]
  lassign [buffer_tree $objects] loads other
  set freed 0
  set values [dict create]
  foreach pin $loads {
    if {[dict exists $held $pin]} {
      incr freed
    } else {
      dict lappend values [sta::pin_sim_logic_value $pin] $pin
    }
  }
  if {$freed == 0 || $other ne ""} {
    return
  }
  unset_case_analysis $objects
  dict for {value pins} $values {
    flat_set_case_analysis $value $pins
  }
}

# The top's port budgets were signed off with the partitions as views, so they count from the mean arrival at
# the top's own registers, and from the port where a clock reaches none. Flat, the sign-off procedure would
# count the partitions' registers too, so once the constraints have sourced it, it gives way to one that
# leaves them out.
proc top_mean_reference {clock} {
  set name [get_name [get_clocks $clock]]
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {![string match u_lane*/* [get_full_name $pin]]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      # a register behind a clock gate that a constant still holds has no finite arrival and is left out, and the
      # count of gated registers then fails the session
      if {$early ne "" && $late ne "" && [string is double -strict $early] && [string is double -strict $late]
          && abs($early) < 1e20 && abs($late) < 1e20} {
        lappend arrivals [list [expr {($early + $late) / 2}] $pin]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return [list -clock $name]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0 1]
  result reference "$name [get_full_name $nearest] mean [format %.1f $mean]"
  return [list -clock $name -reference_pin $nearest]
}

rename source flat_source
proc source {args} {
  set code [catch {uplevel 1 [linsert $args 0 flat_source]} value options]
  if {$::level eq "flat" && [file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { top_mean_reference $clock }
  }
  return -options $options $value
}

# the mode's constraints, then the partitions' own in flat form
set ::clock_tree_built 1
puts "flat: constraints begin"
if {$level eq "flat"} {
  source constraints/amur_rtm.$mode.sdc
  source constraints/rtm_lane.flat.sdc
} else {
  source constraints/rtm_lane.$mode.sdc
}
set_propagated_clock [all_clocks]
puts "flat: constraints end"

# held-back bounds must stand again as bounds through the same pins
foreach entry [lsort -unique $held_back] {
  lassign $entry kind pin from to
  if {$kind eq "set_disable_timing"} {
    continue
  }
  if {[lsearch -exact $restated [list $kind $pin]] < 0} {
    result unmatched "$kind to or from the partition pin $pin is not restated through it"
  } else {
    result restated "$kind $pin"
  }
}

# held-back arcs of a partition's view: no path through the pin may be captured by the clock on the arc's pin
foreach entry [lsort -unique $held_back] {
  lassign $entry kind instance from to
  if {$kind ne "set_disable_timing"} {
    continue
  }
  dict lappend disabled $instance/$from $instance/$to
}
if {[info exists disabled]} {
  dict for {clock_pin data_pins} $disabled {
    # partition K's receive clock pins come from the top's ports rxK_clk_pam4 and rxK_clk_nrz, and its core
    # clock pin from the core switch, which both core sources feed
    if {[regexp {(\d+)/rx_(\S+)$} $clock_pin -> lane pin]} {
      set sources [list rx${lane}_$pin]
    } else {
      set sources {clk_core_a clk_core_b}
    }
    set clocks {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $sources} {
          lappend clocks $clock
        }
      }
    }
    if {[llength $clocks] == 0} {
      result restated "set_disable_timing from $clock_pin: no clock in this mode"
      continue
    }
    set paths [find_timing_paths -through [get_pins $data_pins] -to $clocks -path_delay min_max -unconstrained]
    if {[llength $paths] > 0} {
      result unmatched "set_disable_timing from $clock_pin: [llength $paths] paths through its data pins are captured by [get_full_name [lindex $clocks 0]]"
    } else {
      result restated "set_disable_timing from $clock_pin to [llength $data_pins] pins"
    }
  }
}
