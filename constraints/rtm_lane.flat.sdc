# Each partition's own clock selection and crossings, restated for a flat netlist of the top, where the partition's
# pins are hierarchical. Sourced after the top's mode constraints, which set the mode.
set partitions [get_cells -filter "ref_name == rtm_lane" *]
set core_clocks [expr {$functional ? [get_clocks {clk_core_a clk_core_b}] : {}}]

foreach partition $partitions {
  set name [get_full_name $partition]
  regexp {(\d+)$} $name -> lane

  # lane clock selection
  switch $mode {
    func64 {
      # the NRZ side's synchronized enable is held low, so only the PAM4 clock passes the switch (QN is its complement)
      set_case_analysis 1 [get_pins $name/u_clock.u_switch.enable_b*/QN]
    }
    func32 {
      # the PAM4 side's synchronized enable is held low, so only the NRZ clock passes the switch (QN is its complement)
      set_case_analysis 1 [get_pins $name/u_clock.u_switch.enable_a*/QN]
    }
  }

  # receive reset through the partition pin
  set lane_reset [get_pins $name/rx_rst_n]
  # the top's half of the fast period to the pin and the partition's half from it, as one bound through the pin
  set_max_delay -ignore_clock_latency 1000 -through $lane_reset
  # a reset into a synchronizer takes no hold check
  set_false_path -hold -through $lane_reset

  # link enable and rate select through the partition pins
  set bus_to_lane [get_pins "$name/cfg_enable $name/lane_rate"]
  # the top's half of the fast period to the pins and the partition's half from them, as one bound through the pins;
  # the partition bounds them in shift too, where the top's bus register runs on the scan clock
  set_max_delay -ignore_clock_latency 1000 -through $bus_to_lane
  # synchronizer first stages take no hold check, in any mode, as in the partition's own constraints
  set_false_path -hold -through $bus_to_lane

  if {!$functional} {
    continue
  }
  set rx_clocks [get_clocks "rx${lane}_clk_pam4 rx${lane}_clk_nrz"]

  # receive to core: Gray write pointer, FIFO handshake, lock, realign toggle, live state
  set rx_to_core [get_pins "$name/u_crossing.u_sync_write_pointer.stage1*/D $name/u_crossing.u_sync_answer.stage1*/D $name/u_locked_in_core.stage1*/D $name/u_realign_in_core.u_sync.stage1*/D $name/u_rx_live_in_core.stage1*/D"]
  # bounded to one fast cycle so Gray pointer bits arrive in order, and each first stage is a synchronizer
  set_max_delay -ignore_clock_latency 1000 -from $rx_clocks -to $rx_to_core
  # synchronizer first stages take no hold check
  set_false_path -hold -from $rx_clocks -to $rx_to_core

  # crossing FIFO words, read only behind the synchronized write pointer
  set fifo_words [get_pins "$name/u_crossing.rd_kind*/D $name/u_crossing.rd_skp_count*/D $name/u_crossing.rd_data*/D"]
  # the words settle within one fast cycle, two cycles before the pointer that qualifies them
  set_max_delay -ignore_clock_latency 1000 -from $rx_clocks -to $fifo_words
  # held words take no hold check
  set_false_path -hold -from $rx_clocks -to $fifo_words

  # core to receive: Gray read pointer, FIFO handshake, live state, blame toggle
  set core_to_rx [get_pins "$name/u_crossing.u_sync_read_pointer.stage1*/D $name/u_crossing.u_sync_request.stage1*/D $name/u_core_live_in_rx.stage1*/D $name/u_blame_in_rx.u_sync.stage1*/D"]
  # bounded to one fast cycle so Gray pointer bits arrive in order, and each first stage is a synchronizer
  set_max_delay -ignore_clock_latency 1000 -from $core_clocks -to $core_to_rx
  # synchronizer first stages take no hold check
  set_false_path -hold -from $core_clocks -to $core_to_rx

  # lane clock switch: each side's enable into the other side's synchronizer
  set enable_in_nrz [get_pins $name/u_clock.u_switch.u_sync_b.stage1*/D]
  set enable_in_pam4 [get_pins $name/u_clock.u_switch.u_sync_a.stage1*/D]
  # the receive clocks are asynchronous to each other, and the enables cross through two-flop synchronizers
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx${lane}_clk_pam4] -to $enable_in_nrz
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks rx${lane}_clk_pam4] -to $enable_in_nrz
  # the receive clocks are asynchronous to each other, and the enables cross through two-flop synchronizers
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx${lane}_clk_nrz] -to $enable_in_pam4
  # synchronizer first stages take no hold check
  set_false_path -hold -from [get_clocks rx${lane}_clk_nrz] -to $enable_in_pam4

  # scan chains that change tree, each through a lockup latch into the next register's scan input
  set lockups [get_pins -quiet $name/scan_lockup_*/Q]
  # chains are stitched after placement, so synthesis and the floorplan see no lockup latches
  if {[llength $lockups] > 0} {
    # the scan inputs that they drive
    set scan_crossings [get_fanout -from $lockups -flat -endpoints_only]
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency 1000 -from $core_clocks -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from $core_clocks -to $scan_crossings
    # scan_en is 0 here, so these paths carry nothing and one fast cycle bounds them; shift times them in full
    set_max_delay -ignore_clock_latency 1000 -from $rx_clocks -to $scan_crossings
    # scan-only crossing, no hold check outside shift
    set_false_path -hold -from $rx_clocks -to $scan_crossings
  }
}
