set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set design $::env(DESIGN)
set block_dir $::env(FLOW_DIR)/$design
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# technology and cells
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# timing libraries, one corner a session unless more are asked for
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {RVT LVT SLVT} {
      # where the kit ships two releases of a library, the later one
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] end]
    }
  }
  return $files
}

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner [string tolower $corner]]
  }
  foreach lib [corner_libraries $corner] {
    read_liberty {*}$corner_option $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$corner_option $lib
  }
}

proc read_stage {odb} {
  read_db $odb
}

proc read_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl

  # the kit's typical-only SRAM view gets a 10% derate at every corner
  foreach macro $::env(TYPICAL_ONLY_MACROS) {
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  }
  set_dont_use $::env(PNR_DONT_USE)
}

proc write_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
  write_verilog $result_dir/$name.v
}

proc run_hook {name} {
  if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/$name.tcl]} {
    source $::env(PNR_HOOK_DIR)/$name.tcl
  }
}
