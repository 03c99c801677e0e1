source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/$::env(STAGE).odb
set abstract_dir $result_dir/abstract
file mkdir $abstract_dir

# views carry the built tree's latency, which the top's tree balances against
set ::clock_tree_built 1
read_modes $::env(SDC) views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $abstract_dir/$design.$::env(CORNERS).spef
read_spef $abstract_dir/$design.$::env(CORNERS).spef

# the top reaches over a partition only above its own layers
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
write_timing_model -library_name ${design}_$::env(CORNERS) $abstract_dir/$design.$::env(CORNERS).lib
