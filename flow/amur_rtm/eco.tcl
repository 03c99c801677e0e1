source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# release 1.1: the dropped-flit counter, added to release 1.0's routed and filled top
read_stage $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# the start's cells, held in place while the new ones are legalized
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# fill out, each filler noted so that those clear of the new cells go back as they were
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fill cells taken out"

global_route -start_incremental

# edit list: cells, their nets and the anchors that they join
set eco_cells {}
set eco_flops {}
set eco_clocks {}
set eco_hosts {}
set touched {}

proc eco_net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_connect {iterm net} {
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [scan_master $master] $name]
  lappend ::eco_cells $name
  return $inst
}

# a new register joins its neighbour's tree: the leaf and the chain place are chosen once it is placed
proc eco_flop {name master neighbour} {
  eco_cell $name $master
  if {[$::block findInst $neighbour] eq "NULL"} {
    error "eco: no neighbour $neighbour for $name"
  }
  lappend ::eco_flops [list $name $neighbour]
}

proc eco_clock {name pin clock} {
  dict set ::eco_clocks $name $clock
}

# an anchor: a new net, a pin's net, or the net behind a port's input buffer
proc eco_pin {name pin spec} {
  set rest [lassign $spec kind]
  switch $kind {
    new {
      set net [eco_net_named [lindex $rest 0]]
    }
    pin {
      set net [[eco_iterm {*}$rest] getNet]
      if {$net eq "NULL"} {
        error "eco: anchor [join $rest /] has no net"
      }
    }
    port {
      set port_net [[$::block findBTerm [lindex $rest 0]] getNet]
      set net ""
      foreach iterm [$port_net getITerms] {
        if {[string match "*_port_buffer*" [[$iterm getInst] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$net eq ""} {
        error "eco: port [lindex $rest 0] has no input buffer"
      }
    }
    default {
      error "eco: unknown anchor $kind"
    }
  }
  eco_connect [eco_iterm $name $pin] $net
}

# a register pin taken over by a patch output
proc eco_drive {inst_name pin driver driver_pin} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set ::touched [$old getName] 1
  set net [eco_net_named "${driver}_net_$driver_pin"]
  eco_connect [eco_iterm $driver $driver_pin] $net
  eco_connect $iterm $net
}

source $block_dir/eco/edits.tcl
puts "eco: [llength $eco_cells] cells, [llength $eco_flops] registers added"

# the next element of a chain: a scan input, a lockup latch or the scan output, through any repair buffers
proc scan_successor {net} {
  set inverted 0
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set later {}
    foreach item $front {
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
          return [list port $bterm $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master])
            || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
          return [list pin $iterm $inverted]
        }
        if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend later [list $out [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
    set front $later
  }
  error "eco: [$net getName] continues no scan chain"
}

# constraints only now, so that their patterns take in the new registers
set ::clock_tree_built 1
read_modes $::env(SDC_PATTERN) $::env(MODES)

# first places: each new register beside its neighbour, so the new logic spreads as its neighbours' does; other
# cells at the mean of their placed connections
foreach entry $eco_flops {
  lassign $entry name neighbour
  set inst [$block findInst $name]
  $inst setLocation {*}[[$block findInst $neighbour] getLocation]
  $inst setPlacementStatus PLACED
}
set unplaced [lmap name $eco_cells { if {[[$block findInst $name] isPlaced]} continue; set name }]
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lassign [instance_center $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $name
      continue
    }
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: no place found for $unplaced"
}

proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}

legalize_new_cells
check_placement -verbose
global_connect

# clock and scan: each new register hangs on the leaf of the nearest start register of its neighbour's tree, at
# most a few to a leaf, and takes its scan enable and its place in the chain right ahead of it, so no lockup
# changes
set tree_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [instance_center $inst] x y
    dict lappend tree_flops [clock_root [[$inst findITerm CLK] getNet]] [list $x $y $inst]
  }
}
set leaf_loads {}
foreach entry $eco_flops {
  lassign $entry name neighbour
  set inst [$block findInst $name]
  lassign [instance_center $inst] x y
  set root [clock_root [[[$block findInst $neighbour] findITerm CLK] getNet]]
  set candidates [lsort -real -index 0 [lmap flop [dict get $tree_flops $root] {
    lassign $flop fx fy other
    list [expr {hypot($fx - $x, $fy - $y)}] $other
  }]]
  # a small tree may have too few leaves for the limit; its nearest register then takes the extra load
  set host [lindex $candidates 0 1]
  foreach candidate $candidates {
    set other [lindex $candidate 1]
    set name_of_leaf [[[$other findITerm CLK] getNet] getName]
    if {![dict exists $leaf_loads $name_of_leaf] || [dict get $leaf_loads $name_of_leaf] < $::env(ECO_LEAF_LOADS)} {
      set host $other
      break
    }
  }
  set leaf [[$host findITerm CLK] getNet]
  dict incr leaf_loads [$leaf getName]
  eco_connect [$inst findITerm CLK] $leaf
  eco_connect [$inst findITerm SE] [[$host findITerm SE] getNet]
  set next [$host findITerm SI]
  set previous [$next getNet]
  $next disconnect
  eco_connect [$inst findITerm SI] $previous
  eco_connect $next [output_net $inst QN]
  lappend eco_hosts [list $name [$host getName]]
}
puts "eco: new registers on [dict size $leaf_loads] clock leaves, at most [tcl::mathfunc::max {*}[dict values $leaf_loads]] on one"


# moved distance of the new cells from their first places, and the start's cells that moved
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne [dict get $start_status [$inst getName]]} {
    incr moved
  }
}
puts "eco: start cells with a changed status $moved"

# hold on the new registers' inputs and on the scan inputs that now follow them, padded with delay cells there
# alone; the start's own ends keep the repair that they were signed off with
estimate_parasitics -placement
set hold_pins {}
foreach entry $eco_hosts {
  lassign $entry name host
  lappend hold_pins "$name/D" "$name/SI" "$host/SI"
}

# the mode in which an end misses hold worst, and its slack there
proc worst_hold {pin} {
  set worst 1e9
  set worst_mode ""
  foreach mode $::env(MODES) {
    set_mode $mode
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
      set worst_mode $mode
    }
  }
  return [list $worst $worst_mode]
}

# A delay goes on the first new pin of the end's shortest path, not on the end itself, so that a short path
# from a start register (the clear, the reset) is padded where it enters the new logic and the counter's
# own long paths are not.
proc hold_fix_pin {pin mode} {
  set_mode $mode
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0]
  foreach point [lrange [get_property $path points] 1 end] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "input"} continue
    set name [get_full_name $point_pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[lsearch -exact $::eco_cells $cell] >= 0 || [string match eco_dropped_hold* $cell]} {
      return $name
    }
  }
  return $pin
}

unset_dont_use $::env(DELAY_CELLS)
set padded 0
for {set round 0} {$round < 12} {incr round} {
  set fixes {}
  foreach pin $hold_pins {
    lassign [worst_hold $pin] slack mode
    if {$slack >= $::env(ECO_HOLD_MARGIN)} continue
    set fix [hold_fix_pin $pin $mode]
    if {![dict exists $fixes $fix] || $slack < [dict get $fixes $fix]} {
      dict set fixes $fix $slack
    }
  }
  set_mode [lindex $::env(MODES) 0]
  puts "eco: hold round $round, [dict size $fixes] pins to pad"
  if {[dict size $fixes] == 0} break
  foreach {pin slack} $fixes {
    set cell [expr {$slack < $::env(ECO_HOLD_MARGIN) - 15 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
    set slash [string last / $pin]
    set iterm [eco_iterm [string range $pin 0 $slash-1] [string range $pin $slash+1 end]]
    dict set touched [[$iterm getNet] getName] 1
    lassign [instance_center [$iterm getInst]] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_dropped_hold -net_name eco_dropped_hold_net
    incr padded
  }
  legalize_new_cells
  estimate_parasitics -placement
}
if {[dict size $fixes] > 0} {
  error "eco: hold still under $::env(ECO_HOLD_MARGIN) ps at [dict keys $fixes] after 12 rounds"
}
set_dont_use $::env(DELAY_CELLS)
foreach inst [$block getInsts] {
  if {[string match eco_dropped_hold* [$inst getName]]} {
    lappend eco_cells [$inst getName]
  }
}
puts "eco: $padded delay cells on the new ends"

# timing of the edit on estimated wires, before routing
foreach mode $::env(MODES) {
  set_mode $mode
  report_checks -path_delay max -through [get_pins -of_objects [get_cells $eco_cells]] -format end -group_path_count 5
  report_checks -path_delay min -through [get_pins -of_objects [get_cells $eco_cells]] -format end -group_path_count 5
}
set_mode [lindex $::env(MODES) 0]

# the touched nets lose their wires and are routed again; the rest keep theirs
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1

# fill: the start's fill cells back where no new cell stands, then the remaining gaps
set boxes {}
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [scan_master $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    lappend dropped $name
  }
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "eco: [llength $fillers] start fill cells, $kept put back, [llength $dropped] under new cells"
set out [open $report_dir/eco.fillers.rpt w]
puts $out [join $dropped \n]
close $out

# chains traced again from the scan inputs, in the stitching report's form
set out [open $report_dir/scan_chains.rpt w]
set trees {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr trees [clock_root [[$inst findITerm CLK] getNet]]
  }
}
foreach {root count} $trees {
  puts $out "tree $root flops $count"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [expr {$::env(SCAN_FIRST) + $chain}]
  set net [[$block findBTerm "$::env(SCAN_IN)\[$port\]"] getNet]
  set flops 0
  set lockups 0
  set inversions 0
  set first ""
  set last ""
  while 1 {
    lassign [scan_successor $net] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts $out "chain $chain $::env(SCAN_IN)\[$port\] $end flops $flops lockups $lockups inverting [expr {($flops + $inversions) % 2}]"
  puts $out "  first $first"
  puts $out "  last $last"
}
close $out

write_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/final.spef

# the paths through the new logic on extracted wires, every mode at its slow and fast corners
read_spef $result_dir/final.spef
set new_pins [get_pins -of_objects [get_cells $eco_cells]]
file delete -force $report_dir/eco.paths.rpt
foreach mode $::env(MODES) {
  set_mode $mode
  report_checks -path_delay max -through $new_pins -group_path_count 3 -format end >> $report_dir/eco.paths.rpt
  report_checks -path_delay min -through $new_pins -group_path_count 3 -format end >> $report_dir/eco.paths.rpt
  report_checks -path_delay max -through $new_pins -digits 1 >> $report_dir/eco.paths.rpt
}
