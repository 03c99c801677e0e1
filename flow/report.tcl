source $::env(FLOW_DIR)/setup.tcl

set stage $::env(STAGE)
read_stage $result_dir/$stage.odb

# placement is timed with ideal clocks, every later stage with its tree at the slow and fast corners
if {$stage == "2_place"} {
  read_constraints $::env(SDC)
} else {
  set ::clock_tree_built 1
  read_modes $::env(SDC) $::env(MODE)
}

# routed stages are extracted, the others estimated
if {$stage in {4_route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $result_dir/$stage.$::env(MODE).spef
  read_spef $result_dir/$stage.$::env(MODE).spef
} else {
  estimate_parasitics -placement
}

# late rising arrival of a clock at a pin, or nothing where no clock reaches it
proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# register and macro clock pins behind a root pin or port, through buffers, inverters and clock gates
proc tree_sinks {root} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $root]
  if {$bterm != "NULL"} {
    set nets [list [$bterm getNet]]
  } else {
    set nets [list [[$block findITerm $root] getNet]]
  }
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] == "CLOCK" || [regexp {^(SDF|DFF|DLL|ASYNC)} $master] || [[$inst getMaster] isBlock]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

set mode $::env(MODE)
set prefix $report_dir/$stage.$mode
report_worst_slack -max -digits 1 > $prefix.wns.rpt
report_wns -digits 1 >> $prefix.wns.rpt
report_tns -digits 1 > $prefix.tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $prefix.ends.rpt
report_clock_min_period > $prefix.periods.rpt
report_design_area > $prefix.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

# hold, and each scene's worst paths, behind the tree
if {$stage != "2_place"} {
  report_worst_slack -min -digits 1 >> $prefix.wns.rpt
  report_tns -min -digits 1 >> $prefix.tns.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  set out [open $prefix.scenes.rpt w]
  foreach corner $corners {
    set scene ${mode}_$corner
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      if {$path ne ""} {
        puts $out [format "%-12s %-5s %8.1f  %s" $scene $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out

  # insertion delay below each tree's root, the port or the clock switch's output, by scene; registers
  # apart from each kind of macro, whose pins a tree meets early by their own latency
  set out [open $prefix.clocks.rpt w]
  puts $out [format "%-12s %-40s %-18s %8s %8s %8s %8s %6s" scene root sinks arrival first last insertion skew]
  foreach root $::env(CLOCK_ROOTS) {
    set groups {}
    foreach pin [tree_sinks $root] {
      set master [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]
      dict lappend groups [expr {[regexp {^(SDF|DFF|DLL|ASYNC|ICG)} $master] ? "registers" : $master}] $pin
    }
    foreach corner $corners {
      set scene ${mode}_$corner
      set start [rise_arrival $scene $root]
      if {$start eq ""} {
        continue
      }
      dict for {group pins} $groups {
        set latencies [lsort -real [lmap pin $pins {
          set arrival [rise_arrival $scene $pin]
          if {$arrival eq ""} continue
          set arrival
        }]]
        if {[llength $latencies] == 0} {
          continue
        }
        set first [lindex $latencies 0]
        set last [lindex $latencies end]
        puts $out [format "%-12s %-40s %-18s %8.1f %8.1f %8.1f %8.1f %6.1f" $scene $root $group $start $first $last \
          [expr {$last - $start}] [expr {$last - $first}]]
      }
    }
  }
  close $out
  report_clock_skew -digits 1 > $prefix.skew.rpt
}
