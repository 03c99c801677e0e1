source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/$::env(STAGE).odb
read_constraints $::env(SDC)
estimate_parasitics -placement

# the top reaches over a partition only above its own layers
set abstract_dir $result_dir/abstract
file mkdir $abstract_dir
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
write_timing_model -library_name ${design}_$::env(CORNERS) $abstract_dir/$design.$::env(CORNERS).lib
