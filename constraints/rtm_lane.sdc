# The mode (func64, func32, shift or views) is set by the file that sources this one. The views mode keeps both
# receive clocks and the scan bypass live, so the partition's timing views carry arcs for every top-level mode.
set functional [expr {$mode ne "shift"}]

# core clock, carrying the scan clock in shift
set core_period [dict get {func64 1000 func32 2000 shift 10000 views 1000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]

# receive clocks
if {$functional} {
  create_clock -name rx_clk_pam4 -period 1000 [get_ports rx_clk_pam4]
  create_clock -name rx_clk_nrz -period 2000 [get_ports rx_clk_nrz]
  set_clock_uncertainty -setup 30 [get_clocks rx_clk_pam4]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk_nrz]
}

set_clock_uncertainty -hold 10 [all_clocks]

# test controls and clock selection
switch $mode {
  func64 {
    # functional mode: the scan bypass passes the switched receive clock
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # the NRZ side's synchronized enable is held low, so only the PAM4 clock passes the switch (QN is its complement)
    set_case_analysis 1 [get_pins {u_clock.u_switch.enable_b*/QN}]
  }
  func32 {
    # functional mode: the scan bypass passes the switched receive clock
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flops capture and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # the PAM4 side's synchronized enable is held low, so only the NRZ clock passes the switch (QN is its complement)
    set_case_analysis 1 [get_pins {u_clock.u_switch.enable_a*/QN}]
  }
  shift {
    # scan shift: the bypass passes clk_core, which carries the scan clock
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: every chain shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # receive clocks are held low by the PHY during scan shift
    set_case_analysis 0 [get_ports {rx_clk_pam4 rx_clk_nrz}]
  }
}

# derates, on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# views leave the driver out, because the timing model would count it into every arc
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# receive PHY
set rx_clock [dict get {func64 rx_clk_pam4 func32 rx_clk_nrz shift clk_core views rx_clk_pam4} $mode]
set rx_period [dict get {func64 1000 func32 2000 shift 10000 views 1000} $mode]
set rx_inputs [get_ports {rx_valid rx_data[*]}]
set outside [at_mean_arrival $rx_clock]
set_input_delay {*}$outside -max [expr {0.45 * $rx_period}] $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs

# transmit PHY
set tx_outputs [get_ports {tx_valid tx_data[*]}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# top side, registered at both ends
set core_inputs [get_ports {core_rst_n txc_valid txc_kind[*] txc_data[*] dsk_pop dsk_flush dsk_skip dsk_blame scan_in[*]}]
set core_outputs [get_ports {rxc_valid rxc_kind[*] rxc_data[*] rxc_skp_count[*] dsk_ready dsk_marker dsk_head[*] dsk_fill[*] dsk_error sts_locked sts_realign scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
if {$mode eq "views"} {
  set_input_delay {*}$outside -max [expr {0.60 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# asynchronous and static inputs
set async_bound 500
set async_inputs [get_ports {rx_rst_n cfg_enable lane_rate lane_id[*]}]
# resets, link enable and rate select enter through synchronizers and the lane number is tied, so each gets a bound only
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
# no hold check on inputs that a synchronizer or a tie makes safe
set_false_path -hold -from $async_inputs

# crossings between the receive clocks and clk_core
if {$functional} {
  set crossing_bound 1000
  set rx_clocks [get_clocks {rx_clk_pam4 rx_clk_nrz}]

  # receive to core: Gray write pointer, FIFO handshake, lock, realign toggle, live state
  set rx_to_core [get_pins {u_crossing.u_sync_write_pointer.stage1*/D u_crossing.u_sync_answer.stage1*/D u_locked_in_core.stage1*/D u_realign_in_core.u_sync.stage1*/D u_rx_live_in_core.stage1*/D}]
  # bounded to one fast cycle so Gray pointer bits arrive in order, and each first stage is a synchronizer
  set_max_delay -ignore_clock_latency $crossing_bound -from $rx_clocks -to $rx_to_core
  # synchronizer first stages take no hold check
  set_false_path -hold -from $rx_clocks -to $rx_to_core

  # crossing FIFO words, read only behind the synchronized write pointer
  set fifo_words [get_pins {u_crossing.rd_kind*/D u_crossing.rd_skp_count*/D u_crossing.rd_data*/D}]
  # the words settle within one fast cycle, two cycles before the pointer that qualifies them
  set_max_delay -ignore_clock_latency $crossing_bound -from $rx_clocks -to $fifo_words
  # held words take no hold check
  set_false_path -hold -from $rx_clocks -to $fifo_words

  # core to receive: Gray read pointer, FIFO handshake, live state, blame toggle
  set core_to_rx [get_pins {u_crossing.u_sync_read_pointer.stage1*/D u_crossing.u_sync_request.stage1*/D u_core_live_in_rx.stage1*/D u_blame_in_rx.u_sync.stage1*/D}]
  # bounded to one fast cycle so Gray pointer bits arrive in order, and each first stage is a synchronizer
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $core_to_rx
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks clk_core] -to $core_to_rx

  # lane clock switch: rate select into both sides' synchronizers
  set rate_select [get_ports lane_rate]
  # the rate select feeds only these first stages, so it counts from both receive clocks to give the layout flow a
  # clocked arrival there; its bound above replaces the setup check, and hold stays cut
  set_input_delay {*}[at_mean_arrival rx_clk_pam4] 0 $rate_select
  set_input_delay {*}[at_mean_arrival rx_clk_nrz] -add_delay 0 $rate_select

  # lane clock switch: each side's enable into the other side's synchronizer
  set enable_in_nrz [get_pins {u_clock.u_switch.u_sync_b.stage1*/D}]
  set enable_in_pam4 [get_pins {u_clock.u_switch.u_sync_a.stage1*/D}]
  # the receive clocks are asynchronous to each other, and the enables cross through two-flop synchronizers
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rx_clk_pam4] -to $enable_in_nrz
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks rx_clk_pam4] -to $enable_in_nrz
  # the receive clocks are asynchronous to each other, and the enables cross through two-flop synchronizers
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rx_clk_nrz] -to $enable_in_pam4
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks rx_clk_nrz] -to $enable_in_pam4

  # scan chains that change tree, each through a lockup latch into the next register's scan input
  set lockups [get_pins -quiet scan_lockup_*/Q]
  # chains are stitched after placement, so synthesis and the floorplan see no lockup latches
  if {[llength $lockups] > 0} {
    # the scan inputs that they drive
    set scan_crossings [get_fanout -from $lockups -flat -endpoints_only]
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from [get_clocks clk_core] -to $scan_crossings
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency $crossing_bound -from $rx_clocks -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from $rx_clocks -to $scan_crossings
  }
}
