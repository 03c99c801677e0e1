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

# a macro's Liberty may name its corner, as in NAME.CORNER.lib
proc macro_libraries {corner} {
  set files {}
  foreach lib $::env(MACRO_LIBS) {
    lappend files [string map [list CORNER $corner] $lib]
  }
  return $files
}

# every corner's libraries; scenes pick them by corner. The first corner is read last, because a session
# without scenes takes its delays from the last library read.
set corners $::env(CORNERS)
set macro_files_read {}
foreach corner [lreverse $corners] {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach lib [macro_libraries $corner] {
    if {[lsearch -exact $macro_files_read $lib] < 0} {
      read_liberty $lib
      lappend macro_files_read $lib
    }
  }
}

proc read_stage {odb} {
  read_db $odb
}

proc read_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl
  typical_only_derates
  set_dont_use $::env(PNR_DONT_USE)
}

# the kit's typical-only SRAM view gets a 10% derate at every corner
proc typical_only_derates {} {
  foreach macro $::env(TYPICAL_ONLY_MACROS) {
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  }
}

# each mode from its own constraints, timed at every corner as a scene of its own;
# the first mode takes the place of the constraints read before
proc read_modes {pattern modes} {
  global platform corners
  foreach mode $modes {
    read_sdc -mode $mode [string map [list MODE $mode] $pattern]
    set_mode $mode
    set_propagated_clock [all_clocks]
    typical_only_derates
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libraries $corner] [macro_libraries $corner]]
    }
  }
  set_mode [lindex $modes 0]
  source $platform/setRC.tcl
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

# options of hold repair that a stage's hook may add
set ::hold_repair_options {}

# hold repair alone may use the block's delay cells, which would make weak repeaters elsewhere
proc repair_hold {margin} {
  if {$::env(DELAY_CELLS) ne ""} {
    unset_dont_use $::env(DELAY_CELLS)
  }
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  if {$::env(DELAY_CELLS) ne ""} {
    set_dont_use $::env(DELAY_CELLS)
  }
}
