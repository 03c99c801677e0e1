source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/$::env(STAGE).odb
read_constraints $::env(SDC)

# timing is brought up to date first: otherwise the timer's note on tied pins of the partitions lands in the report
report_tns > /dev/null

# every endpoint constrained, every register clocked, no loop
set report $report_dir/$::env(STAGE).$::env(MODE).setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report

# legal cells and macros, whole supply nets
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {[file size $report] > 0} {
  error "check: constraints leave endpoints open, see $report"
}
