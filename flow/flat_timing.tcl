source flow/flat_setup.tcl

# slack and its sum, by check
foreach {check delay} {setup max hold min} {
  result wns $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  result tns $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
}

# endpoints without a check, registers without a clock, loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out_dir/check.rpt
result endpoints [sta::endpoint_count]

# registers behind clock gates, by level, and those with both a setup and a hold check
set partition_names [lmap partition $partitions { get_full_name $partition }]
set gated [dict create top {0 0} partitions {0 0}]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lassign [buffer_tree [get_pins [get_full_name $gate]/GCLK]] sinks other
  # a clock switch's gates feed its merging gate, not registers
  if {$other ne ""} {
    continue
  }
  set level [expr {[lindex [split [get_full_name $gate] /] 0] in $partition_names ? "partitions" : "top"}]
  lassign [dict get $gated $level] registers timed
  foreach pin $sinks {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set register [get_cells -of_objects $pin]
    set setup 0
    set hold 0
    foreach data [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $data is_register_clock]} {
        set setup [expr {$setup || [get_property $data slack_max] ne "INF"}]
        set hold [expr {$hold || [get_property $data slack_min] ne "INF"}]
      }
    }
    incr registers
    if {$setup && $hold} {
      incr timed
    } elseif {$registers - $timed <= 5} {
      result untimed $level [get_full_name $register]
    }
  }
  dict set gated $level [list $registers $timed]
}
dict for {level counts} $gated {
  result gated $level {*}$counts
}

# worst paths, and the worst that cross a partition's boundary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold.rpt
if {[llength $partitions] > 0} {
  set boundary [get_pins [lmap partition $partitions { string cat [get_full_name $partition] /* }]]
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
      > $out_dir/crossing_$check.rpt
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack]
    foreach path $paths {
      result crossing $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
  }
}
result done
