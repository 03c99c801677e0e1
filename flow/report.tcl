source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/$::env(STAGE).odb
read_constraints $::env(SDC)
estimate_parasitics -placement

set mode $::env(MODE)
set prefix $report_dir/$::env(STAGE).$mode
report_worst_slack -max -digits 1 > $prefix.wns.rpt
report_wns -digits 1 >> $prefix.wns.rpt
report_tns -digits 1 > $prefix.tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $prefix.ends.rpt
report_clock_min_period > $prefix.periods.rpt
report_design_area > $prefix.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
