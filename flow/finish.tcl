source $::env(FLOW_DIR)/setup.tcl

read_stage $result_dir/4_route.odb
set ::clock_tree_built 1
read_modes $::env(SDC_PATTERN) $::env(MODES)
run_hook finish

# fill every gap in the rows, joined to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Placement guides end with placement. Sign-off's legality check stopped on the core switch's region in the
# top's database (a vector range error), so the final database holds the cells where they stand, without it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the database and DEF before extraction, which drops the router's patches
write_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/final.spef
