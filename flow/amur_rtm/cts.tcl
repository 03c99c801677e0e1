# Both scan bypasses stay off the trees, which they feed only in shift. The SRAMs' clock pins stay off too,
# or the builder puts them on a macro tree of their own, clocked well before the registers.
set switch_flops [detach_switch_flops u_core_clock.u_switch]
set bypasses [detach_clock_pins {u_core_clock.u_switch.u_bypass.u_mux/B1 u_core_clock.u_bus_bypass.u_mux/B1}]
set sram_clocks [detach_clock_pins {u_ram?.u_macro/rclk u_ram?.u_macro/wclk}]

# each receive clock runs from its port straight up to the partition pin above it, so it gets no tree here
set_cts_config -skip_nets [get_nets {rx?_clk_pam4 rx?_clk_nrz}]

# each PHY port's own net, from the port to its buffer in the band, stays as wired
set phy_nets [get_nets {rx?_valid rx?_data[*] tx?_valid tx?_data[*]}]
set_dont_touch $phy_nets
puts "cts: [llength $phy_nets] PHY nets held"

# core tree from the core switch's output to the top's registers and each partition's clk_core,
# which the builder meets at the latency of the partition's view
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers {*}$::clock_tree_options

rejoin_switch_flops u_core_clock.u_switch $switch_flops
foreach {iterm net} $bypasses {
  attach_clock_pin $iterm $net
}

# each SRAM clock pin on the nearest leaf of the core tree, so it is clocked with the registers beside it
set block [ord::get_db_block]
set leaves {}
set nets [list [[$block findITerm u_core_clock.u_switch.u_bypass.u_mux/Y] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^SDF} $master] && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
puts "cts: [llength $leaves] leaf nets of the core tree"

# Each SRAM's two clock pins hang behind a buffer of their own, since their load on a leaf itself slowed its
# registers' clock edges past the slew limit.
set srams {}
foreach {iterm net} $sram_clocks {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {sram iterms} $srams {
  set x 0
  set y 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $iterms]}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [instance_center [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  # The buffer takes the place of the leaf's own buffer, one level up, so the SRAM is clocked with the
  # leaf's registers rather than a buffer delay after them. The two pins load it with 50 fF, which gave a
  # BUFx4 200 ps of slew and 130 ps of delay at the slow corner.
  set leaf_driver ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  foreach iterm $iterms {
    attach_clock_pin $iterm $parent
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [string map {. _} $sram]
  insert_buffer -load_pins [lmap iterm $iterms { format %s/%s $sram [[$iterm getMTerm] getName] }] \
    -buffer_cell BUFx12_ASAP7_75t_R -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts "cts: $sram clock pins behind a buffer on [$parent getName], above leaf [$best getName] [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
