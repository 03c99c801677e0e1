source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

read_stage $result_dir/2_place.odb
read_constraints $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# options of the tree builder that the hook may add
set ::clock_tree_options {}
run_hook cts
if {$::env(CLOCK_CLUSTER_SIZE) ne ""} {
  lappend ::clock_tree_options -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE)
}

# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5

# clock pins that a level keeps off the tree while it is built, each with the net that it came from
proc detach_clock_pins {patterns} {
  set block [ord::get_db_block]
  set detached {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "cts: no pin matches $pattern"
    }
    foreach pin $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
      $inst setDoNotTouch $held
    }
  }
  puts "cts: [expr {[llength $detached] / 2}] clock pins kept off the tree"
  return $detached
}

proc attach_clock_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A clock switch's own flops stay off the trees while they are built, or the builder delays them to the tree
# behind their own clock gate. Afterwards each goes back to the net of its side's gate.
proc detach_switch_flops {switch} {
  return [detach_clock_pins [list "$switch.enable_?\$*/CLK" "$switch.u_sync_?.*/CLK"]]
}

proc rejoin_switch_flops {switch detached} {
  set block [ord::get_db_block]
  foreach {iterm net} $detached {
    regexp {\.(?:enable_|u_sync_)([ab])} [[$iterm getInst] getName] -> side
    attach_clock_pin $iterm [[$block findITerm $switch.u_gate_$side/CLK] getNet]
  }

  foreach side {a b} {
    set gate [$block findInst $switch.u_gate_$side]
    set net [[$gate findITerm CLK] getNet]

    # The builder puts a root buffer between the source port and the switch's gate. The gate goes back on
    # the port's own net, which takes the buffer's delay off every register behind the switch; the buffer
    # is left to the switch's own flops.
    set driver [driver_of $net]
    if {$driver != "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
      if {[llength [$source getBTerms]] > 0 && [llength [$source getITerms]] == 1} {
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $source
        $gate setDoNotTouch 1
        [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        puts "cts: [$gate getName] on the source net [$source getName]"
        continue
      }
    }

    # a source clock whose few sinks hang on its port still gets a buffer, so every clock has a tree
    if {[llength [$net getBTerms]] > 0} {
      $gate setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name [string map {. _} $switch]_source_buffer_$side -net_name [string map {. _} $switch]_source_$side
      $gate setDoNotTouch 1
    }
  }
}

# the level's tree and where its detached pins go
set clock_buffers $::env(CLOCK_BUFFERS)
source $block_dir/cts.tcl
report_cts -out_file $report_dir/cts.rpt

# port budgets follow the tree, so every mode's constraints are read again against it
set ::clock_tree_built 1
read_modes $::env(SDC_PATTERN) $::env(MODES)
estimate_parasitics -placement

# shift links follow the tree's arrivals
scan_reorder_by_arrival $::env(SCAN_CHAINS) $::env(SCAN_FIRST) $::env(SCAN_IN) $::env(SCAN_OUT) \
  $report_dir/scan_reorder.rpt
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold in every mode and corner; the hold margin covers the top's flat timing
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 3_cts
