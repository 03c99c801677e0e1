set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)
# the constraints may source helpers from outside their own folder
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# kit cells that the rtl places by hand stay as written
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells] > 0} {
  set_dont_touch $kit_cells
}
puts "kept kit cells: [llength $kit_cells]"

# registers that hold their value get a clock gate in place of their enable multiplexer
if {$::env(CLOCK_GATE_UNITS) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(CLOCK_GATE_MAX_BITS) {*}$::env(CLOCK_GATE_UNITS)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/netlist.v
