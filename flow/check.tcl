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

# Spare flops keep their clock pins on tie cells until a metal fix joins them to a clock, so a report that holds
# only those pins passes.
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle
set spare_pins [lsearch -all -inline -regexp [lrange $lines 1 end] {^\s*(\S+/)?spare_\d+_flop_\d+/CLK$}]
set only_spares [expr {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]
  && $count == [llength $spare_pins] && $count == [llength $lines] - 1}]
if {[llength $lines] > 0 && !$only_spares} {
  error "check: constraints leave endpoints open, see $report"
}
puts "check: [llength $spare_pins] spare flop clock pins on tie cells"

