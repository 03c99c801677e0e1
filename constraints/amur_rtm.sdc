# The mode (func64, func32 or shift) is set by the file that sources this one.
set functional [expr {$mode ne "shift"}]
set lanes {0 1 2 3 4 5 6 7}

# core sources, receive clocks and the fabric clock
if {$functional} {
  create_clock -name clk_core_a -period 1000 [get_ports clk_core_a]
  create_clock -name clk_core_b -period 2000 [get_ports clk_core_b]
  set_clock_uncertainty -setup 30 [get_clocks clk_core_a]
  set_clock_uncertainty -setup 60 [get_clocks clk_core_b]

  foreach lane $lanes {
    create_clock -name rx${lane}_clk_pam4 -period 1000 [get_ports rx${lane}_clk_pam4]
    create_clock -name rx${lane}_clk_nrz -period 2000 [get_ports rx${lane}_clk_nrz]
    set_clock_uncertainty -setup 30 [get_clocks rx${lane}_clk_pam4]
    set_clock_uncertainty -setup 60 [get_clocks rx${lane}_clk_nrz]
  }

  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
}

# scan clock
if {!$functional} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 10 [all_clocks]

# test controls and clock selection
switch $mode {
  func64 {
    # functional mode: every scan bypass passes its functional clock
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # source B's synchronized enable is held low, so only source A passes the core switch (QN is its complement)
    set_case_analysis 1 [get_pins {u_core_clock.u_switch.enable_b*/QN}]
  }
  func32 {
    # functional mode: every scan bypass passes its functional clock
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # source A's synchronized enable is held low, so only source B passes the core switch (QN is its complement)
    set_case_analysis 1 [get_pins {u_core_clock.u_switch.enable_a*/QN}]
  }
  shift {
    # scan shift: every bypass passes scan_clk
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: every chain shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # functional clocks are held low by their sources during scan shift
    set_case_analysis 0 [get_ports {clk_core_a clk_core_b hclk rx*_clk_pam4 rx*_clk_nrz}]
  }
}

# derates, on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# receive PHY, each lane against its own clock
foreach lane $lanes {
  set rx_inputs [get_ports "rx${lane}_valid rx${lane}_data[*]"]
  switch $mode {
    func64 { set outside [at_mean_arrival rx${lane}_clk_pam4]; set rx_period 1000 }
    func32 { set outside [at_mean_arrival rx${lane}_clk_nrz]; set rx_period 2000 }
    shift  { set outside [at_mean_arrival scan_clk]; set rx_period 10000 }
  }
  set_input_delay {*}$outside -max [expr {0.40 * $rx_period}] $rx_inputs
  set_input_delay {*}$outside -min 0 $rx_inputs
}

# receive PHY, the partition's checks on the deselected receive clock
if {$functional} {
  set deselected_clock [dict get {func64 rx_clk_nrz func32 rx_clk_pam4} $mode]
  foreach lane $lanes {
    set partition [get_cells u_lane$lane]
    # the partition's view checks receive data against both receive clocks, but its lane switch passes only the
    # mode's own to the input registers, so the other clock's checks stand for no path in this mode
    set_disable_timing -from $deselected_clock -to rx_valid $partition
    # the view also checks receive data against clk_core, which reaches the input registers through the scan bypass
    # only while test_mode is high, so those checks stand for no path in the functional modes
    set_disable_timing -from clk_core -to rx_valid $partition
    for {set bit 0} {$bit < 64} {incr bit} {
      # as for rx_valid, the deselected clock's checks on each data bit stand for no path in this mode
      set_disable_timing -from $deselected_clock -to "rx_data\[$bit\]" $partition
      # as for rx_valid, the scan bypass's checks on each data bit stand for no path in this mode
      set_disable_timing -from clk_core -to "rx_data\[$bit\]" $partition
    }
  }
}

# transmit PHY, against the mode's core source
set core_clock [dict get {func64 clk_core_a func32 clk_core_b shift scan_clk} $mode]
set core_period [dict get {func64 1000 func32 2000 shift 10000} $mode]
set tx_outputs [get_ports {tx*_valid tx*_data[*]}]
set outside [at_mean_arrival $core_clock]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# scan ports, against the core clock that carries the chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# AHB-Lite, with hresetn released on a bus clock edge
set bus_clock [expr {$functional ? "hclk" : "scan_clk"}]
set bus_period [expr {$functional ? 2500 : 10000}]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set outside [at_mean_arrival $bus_clock]
set_input_delay {*}$outside -max [expr {0.55 * $bus_period}] $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {0.55 * $bus_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# asynchronous resets
set async_bound 1000
# the core reset is asserted at once and released through its synchronizer, so it gets a bound only
set_max_delay -ignore_clock_latency $async_bound -from [get_ports core_rst_n]
# a reset into a synchronizer takes no hold check
set_false_path -hold -from [get_ports core_rst_n]

# receive resets, synchronized inside each partition
set lane_resets [get_pins {u_lane*/rx_rst_n}]
# half of the fast period reaches the partition pin, and the partition takes the other half to its synchronizer
set_max_delay -ignore_clock_latency 500 -to $lane_resets
# a reset into a synchronizer takes no hold check
set_false_path -hold -to $lane_resets

if {$functional} {
  foreach lane $lanes {
    set lane_reset [get_ports rx${lane}_rst_n]
    # the reset feeds only its partition's synchronizer, so it counts from the lane's receive clocks to give the layout
    # flow a clocked arrival there; its bound above replaces the setup check, and hold stays cut
    set_input_delay {*}[at_mean_arrival rx${lane}_clk_pam4] 0 $lane_reset
    set_input_delay {*}[at_mean_arrival rx${lane}_clk_nrz] -add_delay 0 $lane_reset
  }
}

# Synchronizer first stages between the bus and core trees, which share the scan clock in shift. The scan flops
# take SI while scan_en is 1, so their data pins carry nothing there, and hold repair for this mode alone would
# otherwise delay the functional crossings behind the same drivers.
if {!$functional} {
  set synchronizers [get_pins {u_lane*/cfg_enable u_lane*/lane_rate u_core_clock.u_switch.u_sync_a.stage1*/D u_core_clock.u_switch.u_sync_b.stage1*/D u_link_sync.stage1*/D u_counters.u_sync_req.stage1*/D u_regs.u_sync_ack.stage1*/D u_regs.u_sync_status.stage1*/D}]
  # data pins unused while scan_en is 1
  set_false_path -hold -to $synchronizers
}

# crossings between the bus clock and the core clock
if {$functional} {
  set crossing_bound 1000
  set core_clocks [get_clocks {clk_core_a clk_core_b}]

  # bus to partitions: link enable and rate select, synchronized inside each partition
  set bus_to_lanes [get_pins {u_lane*/cfg_enable u_lane*/lane_rate}]
  # half of the fast period reaches the partition pin, and the partition takes the other half to its synchronizers
  set_max_delay -ignore_clock_latency 500 -from [get_clocks hclk] -to $bus_to_lanes
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks hclk] -to $bus_to_lanes

  # bus to core: rate select into the core switch, link enable, snapshot request
  set bus_to_core [get_pins {u_core_clock.u_switch.u_sync_a.stage1*/D u_core_clock.u_switch.u_sync_b.stage1*/D u_link_sync.stage1*/D u_counters.u_sync_req.stage1*/D}]
  # each first stage is a synchronizer, and the bound keeps the transfer within one fast cycle
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $bus_to_core
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks hclk] -to $bus_to_core

  # quasi-static configuration, held on the bus side while the link enable is high, into the core copies
  set config_held [get_pins {u_config.cfg_fifo_target*/D u_config.cfg_correct_enable*/D}]
  # the held values last change a bus cycle before the link enable rises and the copies load last a core cycle after
  # its first synchronizer stage takes the rise, at least 3.5 ns apart, so one fast cycle bounds them with margin
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $config_held
  # no load under an enabled link meets a change, and loads while the link is down repeat until it rises
  set_false_path -hold -from [get_clocks hclk] -to $config_held

  # counter clear, held from a bus cycle before each snapshot request until its acknowledge, also through hresetn
  set clear_held [get_pins {u_counters.counts*/D}]
  # the counters take the clear two core cycles after the request's first synchronizer stage at the earliest, at
  # least 4.5 ns after it settles, so one fast cycle bounds it with margin
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $clear_held
  # the clear never changes while a capture can take it
  set_false_path -hold -from [get_clocks hclk] -to $clear_held

  # core to bus: snapshot acknowledge and lane status
  set core_to_bus [get_pins {u_regs.u_sync_ack.stage1*/D u_regs.u_sync_status.stage1*/D}]
  # each first stage is a synchronizer, and the bound keeps the transfer within one fast cycle
  set_max_delay -ignore_clock_latency $crossing_bound -from $core_clocks -to $core_to_bus
  # synchronizer first stages take no hold check
  set_false_path -hold -from $core_clocks -to $core_to_bus

  # counter snapshot, held in the core until the synchronized acknowledge loads it or selects it for a read
  set core_held [get_pins {u_regs.counters*/D u_regs.hrdata*/D}]
  # the snapshot settles within one fast cycle, well before the acknowledge passes its synchronizer
  set_max_delay -ignore_clock_latency $crossing_bound -from $core_clocks -to $core_held
  # held values take no hold check
  set_false_path -hold -from $core_clocks -to $core_held

  # scan chains that change tree, each through a lockup latch into the next register's scan input
  set lockups [get_pins -quiet scan_lockup_*/Q]
  # chains are stitched after placement, so synthesis and the floorplan see no lockup latches
  if {[llength $lockups] > 0} {
    # the scan inputs that they drive
    set scan_crossings [get_fanout -from $lockups -flat -endpoints_only]
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from [get_clocks hclk] -to $scan_crossings
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency $crossing_bound -from $core_clocks -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from $core_clocks -to $scan_crossings
  }
}
