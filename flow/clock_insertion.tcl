source flow/flat_setup.tcl

# clock and SRAM pins behind a root, with the latest rising arrival at the root and at each
proc measure {label clock root} {
  set clock [get_clocks $clock]
  if {[get_property $root direction] eq "output"} {
    # a generated clock on the switch output marks exactly the sinks behind it
    set source [lindex [get_property $clock sources] 0]
    create_generated_clock -name ${label}_switched -source $source -master_clock $clock -divide_by 1 -add $root
    set clock [get_clocks ${label}_switched]
    set_propagated_clock $clock
  }
  set name [get_full_name $clock]

  # The register list follows the clock network regardless of case analysis, so it also holds the other tree behind a
  # scan bypass; a pin counts only where the clock arrives. Clock gates are part of the tree, and scan lockup latches
  # pass data only in shift, where they are timed.
  set sinks {}
  set lockups 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DLL* $master]} {
      incr lockups
    } elseif {![string match ICG* $master]} {
      lappend sinks $pin
    }
  }
  set registers [llength $sinks]
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"]
  foreach pin [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "is_clock"] : {}}] {
    if {$name in [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      lappend sinks $pin
    }
  }
  # a clock port has no arrival of its own: its clock starts there at zero latency
  set start [expr {[get_property $root direction] eq "output" ? [get_property $root arrival_max_rise] : 0.0}]
  set arrivals [lsort -real -index 1 [lmap pin $sinks { list [get_full_name $pin] [get_property $pin arrival_max_rise] }]]
  if {[llength $arrivals] == 0} {
    result clock $label [get_full_name $root] none
    return
  }
  set out [open $::out_dir/clock_$label.rpt w]
  foreach arrival $arrivals {
    puts $out [format "%10.1f %s" [lindex $arrival 1] [lindex $arrival 0]]
  }
  close $out
  result clock $label [get_full_name $root] $start $registers [expr {[llength $sinks] - $registers}] $lockups \
    [lindex $arrivals 0 1] [lindex $arrivals end 1] [lindex $arrivals 0 0] [lindex $arrivals end 0]
}

# core clock from its switch, lane clocks from each partition's switch
if {$level eq "flat"} {
  set core_clock [dict get {func64 clk_core_a func32 clk_core_b} $mode]
  measure core $core_clock [get_pins $::env(CORE_ROOT)]
  foreach partition $partitions {
    set name [get_full_name $partition]
    regexp {(\d+)$} $name -> lane
    set lane_clock [dict get {func64 rx${lane}_clk_pam4 func32 rx${lane}_clk_nrz} $mode]
    measure lane$lane [subst $lane_clock] [get_pins $name/$::env(LANE_ROOT)]
  }
} else {
  measure core_share clk_core [get_ports $::env(CORE_ROOT)]
  measure lane [dict get {func64 rx_clk_pam4 func32 rx_clk_nrz} $mode] [get_pins $::env(LANE_ROOT)]
}
result done
