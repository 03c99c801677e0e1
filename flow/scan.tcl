proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port or cell output that a clock pin's tree starts from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "scan: clock tree deeper than 32 cells"
}

proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# swap every plain rising-edge flop for its scan twin, but the flops on raw source clocks
proc scan_swap_flops {enable_port excluded_clocks report} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set excluded {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $excluded_clocks $root] >= 0} {
      lappend excluded "[$inst getName] $root"
      continue
    }
    # SDFHx1 stores D at QN inverted as DFFHQN does, so the swap keeps the function
    set flop [replace_instance $inst [scan_master SDFHx1_ASAP7_75t_$flavor]]
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  # synthesis ties the test enable of the clock gates that it infers low, so shift would stop behind them
  set opened 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set driver [driver_of [$test_enable getNet]]
    if {$driver == "" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $excluded_clocks [clock_root [[$inst findITerm CLK] getNet]]] >= 0} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $enable_net
    incr opened
  }

  set untouched [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC)} $master]} { format "%s %s" [$inst getName] $master } else { continue }
  }]
  set out [open $report w]
  puts $out "swapped $swapped"
  puts $out "clock gates opened by the scan enable $opened"
  puts $out "left on raw source clocks [llength $excluded]"
  foreach line $excluded {
    puts $out "  $line"
  }
  puts $out "flops left plain [llength $untouched]"
  foreach line $untouched {
    puts $out "  $line"
  }
  close $out
  puts "scan: swapped $swapped flops, [llength $excluded] left on raw source clocks, [llength $untouched] plain, $opened clock gates opened by the scan enable"
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# free a scan output port from whatever the rtl tied it to
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net != "NULL"} {
    set driver [driver_of $net]
    set other_loads [expr {[llength [$net getITerms]] - ($driver == "" ? 0 : 1) + [llength [$net getBTerms]] - 1}]
    if {$other_loads == 0 && $driver != ""} {
      set inst [$driver getInst]
      if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]] && [llength [$inst getITerms]] <= 4} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set fresh [odb::dbNet_create $block "${name}_scan"]
  $bterm connect $fresh
  return $fresh
}

# stitch by location: each tree's flops in a snake over bands of rows, cut into one part per chain,
# so every chain takes its part of each tree
proc scan_stitch {chains first_port in_pattern out_pattern band end_tree report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  set entries {}
  set trees {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [instance_center $inst] x y
    set row [expr {$y / $band_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend entries [list $root $row $key $inst]
    dict incr trees $root
  }
  set total [llength $entries]
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }
  if {![dict exists $trees $end_tree]} {
    error "scan: no scan flop on the tree of $end_tree"
  }

  set tree_order [lmap {root count} [lsort -stride 2 -index 1 -integer -decreasing $trees] {
    if {$root == $end_tree} continue
    set root
  }]
  set parts {}
  foreach root [linsert $tree_order 0 $end_tree] {
    set members [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $entries $root]]]
    set count [llength $members]
    for {set chain 0} {$chain < $chains} {incr chain} {
      dict set parts $chain $root [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    }
  }

  # the scan ports' own tree opens and closes each chain, the other trees lie between
  set chain_members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set own [dict get $parts $chain $end_tree]
    set half [expr {[llength $own] / 2}]
    set members [lrange $own 0 $half-1]
    foreach root $tree_order {
      lappend members {*}[dict get $parts $chain $root]
    }
    lappend members {*}[lrange $own $half end]
    lappend chain_members $members
  }
  set tree_order [linsert $tree_order 0 $end_tree]

  set out [open $report w]
  foreach root $tree_order {
    puts $out "tree $root flops [dict get $trees $root]"
  }
  set lockup_master [scan_master DLLx1_ASAP7_75t_R]
  set buffer_master [scan_master BUFx2_ASAP7_75t_R]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]

    # a chain never ends on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match "*.stage1*" [[lindex $members $last 3] getName]]} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
      incr last -1
    }

    set port [expr {$first_port + $chain}]
    set scan_in [lindex [port_names [list "${in_pattern}\[$port\]"]] 0]
    set scan_out [lindex [port_names [list "${out_pattern}\[$port\]"]] 0]
    set previous_net [[$block findBTerm $scan_in] getNet]
    set previous_root ""
    set previous_inst ""
    set chain_lockups 0
    foreach entry $members {
      lassign $entry root row key inst
      if {$previous_root != "" && $root != $previous_root} {
        # lockup latch on the launching tree, open while its clock is low
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr chain_lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
      set previous_root $root
      set previous_inst $inst
    }

    # the last QN reaches the port through a buffer, since that net also carries function
    set port_net [free_output_port $scan_out]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    lassign [$previous_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    incr lockups $chain_lockups
    # each SDFHx1 inverts, so the port sees the shifted data inverted when the chain is odd
    puts $out "chain $chain $scan_in $scan_out flops [llength $members] lockups $chain_lockups inverting [expr {[llength $members] % 2}]"
    puts $out "  first [[lindex $members 0 3] getName]"
    puts $out "  last [[lindex $members end 3] getName]"
  }
  close $out
  global_connect
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

# A scan flop's QN feeds the next one's SI with no logic between, so shift hold fails wherever the next
# flop's clock comes later. After the tree each chain is reordered between its lockups: the flops of one
# clock leaf stay together in their stitched order, and the leaves follow each other from the latest to
# the earliest arrival.
# links from one clock leaf to another whose clock comes later
proc later_links {entries} {
  set count 0
  set previous ""
  foreach entry $entries {
    if {$previous != "" && [lindex $entry 0] != [lindex $previous 0] && [lindex $entry 3] > [lindex $previous 3]} {
      incr count
    }
    set previous $entry
  }
  return $count
}

proc scan_reorder_by_arrival {chains first_port in_pattern out_pattern report} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }

  # each scan input's source, back through the buffers and inverter pairs that repair put on the way
  set source_of {}
  set through_cells {}
  set scan_inputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match "spare_*" $name]} {
      continue
    } elseif {[regexp {^SDFH} $master]} {
      set pin SI
    } elseif {[regexp {^DLL} $master] && [string match "scan_lockup_*" $name]} {
      set pin D
    } else {
      continue
    }
    lappend scan_inputs [list $inst $pin [[$inst findITerm $pin] getNet]]
  }
  # Repair may have taken a chain's output buffer out, or made it drive logic too, so each chain ends at
  # its port and gets an output buffer of its own after the reorder.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [string match "${out_pattern}\\\[*" [$bterm getName]]} {
      lappend scan_inputs [list $bterm PORT [$bterm getNet]]
    }
  }
  foreach item $scan_inputs {
    lassign $item inst pin net
    set name [$inst getName]
    set inversions 0
    while {1} {
      set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] == "INPUT"} { set bterm } else { continue } }]
      if {[llength $ports] > 0} {
        set source [[lindex $ports 0] getName]
        break
      }
      set driver [driver_of $net]
      if {$driver == ""} {
        error "scan: the scan input of $name has no driver"
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $driver_master]} {
        set net [[$driver_inst findITerm A] getNet]
        lappend through_cells $driver_inst
      } elseif {[regexp {^(INV|CKINV)} $driver_master]} {
        set net [[$driver_inst findITerm A] getNet]
        lappend through_cells $driver_inst
        incr inversions
      } else {
        set source [$driver_inst getName]
        break
      }
    }
    if {$inversions % 2} {
      error "scan: the scan input of $name is inverted on its way from $source"
    }
    dict set source_of $source [list $inst [lindex $item 2] $pin]
  }

  set out [open $report w]
  set moved 0
  set late_before 0
  set late_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set scan_in [lindex [port_names [list "${in_pattern}\[$port\]"]] 0]

    # the chain as stitched: segments of scan flops between lockup latches, each with the net at its first input
    set segments {}
    set entries {}
    set inputs {}
    set tail_loads {}
    set source $scan_in
    while {[dict exists $source_of $source]} {
      lassign [dict get $source_of $source] next input_net pin
      dict unset source_of $source
      if {[llength $entries] == 0 && [llength $inputs] == [llength $segments]} {
        lappend inputs $input_net
      }
      if {$pin == "PORT"} {
        set tail_loads [list $next]
        break
      }
      set name [$next getName]
      set master [[$next getMaster] getName]
      if {[regexp {^DLL} $master]} {
        lappend segments [list $entries $next]
        set entries {}
      } else {
        set arrival [dict get $arrivals [string map {\\ ""} "$name/CLK"]]
        lappend entries [list [[[$next findITerm CLK] getNet] getName] [llength $entries] $next $arrival]
      }
      set source $name
    }
    lappend segments [list $entries ""]
    if {[llength $tail_loads] == 0} {
      error "scan: chain $chain reaches no scan output buffer"
    }

    # each segment in bands, latest first; the chain input of a segment is the previous segment's latch
    set order {}
    foreach item $segments {
      lassign $item entries latch
      set leaf_sums {}
      set leaf_counts {}
      foreach entry $entries {
        set leaf [lindex $entry 0]
        dict incr leaf_counts $leaf
        if {![dict exists $leaf_sums $leaf]} {
          dict set leaf_sums $leaf 0.0
        }
        dict set leaf_sums $leaf [expr {[dict get $leaf_sums $leaf] + [lindex $entry 3]}]
      }
      # lsort is stable, so each leaf keeps its stitched order
      set keyed [lmap entry $entries {
        set leaf [lindex $entry 0]
        list [expr {-[dict get $leaf_sums $leaf] / [dict get $leaf_counts $leaf]}] {*}$entry
      }]
      set sorted [lmap entry [lsort -real -index 0 $keyed] { lrange $entry 1 end }]
      incr late_before [later_links $entries]
      incr late_after [later_links $sorted]
      foreach before $entries after $sorted {
        if {[lindex $before 2] != [lindex $after 2]} {
          incr moved
        }
      }
      lappend order $sorted $latch
    }

    # no segment ends on a synchronizer's first stage, since a lockup latch or a port would load it
    for {set index 0} {$index < [llength $order]} {incr index 2} {
      set segment [lindex $order $index]
      set last [expr {[llength $segment] - 1}]
      while {$last > 0 && [string match "*.stage1*" [[lindex $segment $last 2] getName]]} {
        set segment [lreplace $segment $last-1 $last [lindex $segment $last] [lindex $segment $last-1]]
        incr last -1
      }
      lset order $index $segment
    }
    set last_index [expr {[llength $order] - 2}]

    # reconnect: each SI to the QN before it, each latch D to its segment's last QN
    foreach {sorted latch} $order input_net $inputs {
      set previous_net $input_net
      foreach entry $sorted {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [output_net $inst QN]
      }
      if {$latch != ""} {
        set d [$latch findITerm D]
        $d disconnect
        $d connect $previous_net
        # the lockup follows its launching flop, onto that flop's leaf and beside it
        set launch [lindex $sorted end 2]
        set clock [$latch findITerm CLK]
        $clock disconnect
        $clock connect [[$launch findITerm CLK] getNet]
        lassign [$launch getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
      }
    }
    # the port leaves its old net, which may carry logic, for a fresh buffer from the new last flop
    set port [lindex $tail_loads 0]
    set last [lindex $order end-1 end 2]
    set port_net [odb::dbNet_create $block "[string map {[ _ ] _} [$port getName]]_reordered"]
    $port disconnect
    $port connect $port_net
    set buffer [odb::dbInst_create $block [scan_master BUFx2_ASAP7_75t_R] "scan_out_reordered_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # outputs that only the old order used
    foreach {sorted latch} $order {
      foreach entry $sorted {
        set net [[[lindex $entry 2] findITerm QN] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          [[lindex $entry 2] findITerm QN] disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    puts $out "chain $chain segments [expr {[llength $order] / 2}] last [[lindex $order $last_index end 2] getName]"
  }
  # buffers and inverters that drove only links of the old order
  set removed 0
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach cell [lsort -unique $through_cells] {
      set net [[$cell findITerm Y] getNet]
      if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
        set found 1
      } else {
        lappend kept $cell
      }
    }
    set through_cells $kept
  }
  puts $out "buffers removed $removed"
  puts $out "flops moved $moved"
  puts $out "links to a later clock leaf before $late_before after $late_after"
  close $out
  puts "scan: reordered by clock leaf, $moved flops moved, links to a later leaf $late_before before and $late_after after"
}

proc write_scan_order {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DLL)} $master] && ![string match "spare_*" [$inst getName]]} {
      set si [$inst findITerm [expr {[regexp {^DLL} $master] ? "D" : "SI"}]]
      set net [$si getNet]
      puts $out "[$inst getName]\t$master\t[expr {$net == "NULL" ? "-" : [$net getName]}]"
    }
  }
  close $out
}
