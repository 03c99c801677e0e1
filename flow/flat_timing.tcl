source flow/flat_setup.tcl

# slack and its sum, by check
foreach {check delay} {setup max hold min} {
  result wns $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  result tns $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
}

# endpoints without a check, registers without a clock, loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out_dir/check.rpt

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
