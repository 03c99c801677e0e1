BLOCKS += rtm_lane
rtm_lane_ALIAS := lane
rtm_lane_DESIGN_JSON := designs/rtm_lane.json

# core from the synthesized area at the specification's utilization, twice as tall as wide;
# taps, scan buffers and repair added 4% to the scanned cells at the first placement
rtm_lane_UTILIZATION := 0.62
rtm_lane_GROWTH := 1.04
rtm_lane_ASPECT := 2.0
rtm_lane_CORE_INPUTS := scripts/core_size.py
rtm_lane_CORE_COMMAND = $(PYTHON) scripts/core_size.py $(rtm_lane_DIR)/synth/cells.rpt $@ \
  --utilization $(rtm_lane_UTILIZATION) --growth $(rtm_lane_GROWTH) --aspect $(rtm_lane_ASPECT) \
  --outline $(rtm_lane_OUTLINE)

# the core and pins as released in 1.0 and 1.1, whatever the synthesized area, so that every partition instance still fits the top
rtm_lane_OUTLINE := 42.768 84.240
rtm_lane_PIN_FRAME := releases/1.1/rtm_lane.frame.def

# the lane switch's own flops sit on the raw receive clocks and stay out of the chains
rtm_lane_SCAN_CHAINS := 4
rtm_lane_SCAN_IN := scan_in
rtm_lane_SCAN_OUT := scan_out
rtm_lane_SCAN_EXCLUDED_CLOCKS := rx_clk_pam4 rx_clk_nrz

# the scan ports are timed against the core clock, so every chain opens and closes on its tree
rtm_lane_SCAN_END_TREE := clk_core

# the crossing FIFO's entries load once in eight cycles at most
rtm_lane_CLOCK_GATE_UNITS := u_crossing

# hold repair may use the kit's delay cells, which take one cell where buffers take two
rtm_lane_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# the partition routes to M6, under the top's M7
rtm_lane_TOP_ROUTING_LAYER := M6

# the lane clock switch as the rtl placed it
rtm_lane_HELD_CELLS := u_clock.u_switch.u_gate_? u_clock.u_switch.u_merge u_clock.u_switch.u_bypass.u_*
# the bypass gate that drives the tree, one size up from the rtl's
rtm_lane_HELD_RESIZE := u_clock.u_switch.u_bypass.u_mux AO22x2_ASAP7_75t_R

# insertion delay counts from the core clock port and from the lane clock switch's output
rtm_lane_CLOCK_ROOTS := clk_core u_clock.u_switch.u_bypass.u_mux/Y

# the partition's own repair after routing
rtm_lane_ROUTED_ECO := flow/rtm_lane/eco.tcl

# repair keeps 50 ps in hand at placement for the clock tree's skew to come
rtm_lane_SETUP_MARGIN := 50

# clock ports, for the equivalence check
rtm_lane_CLOCKS := clk_core rx_clk_pam4 rx_clk_nrz

# spare groups on a 3 x 5 grid, one more at the aligner and the ordered-set logic, and every cell within 11 um
# of a group at the first placement, which leaves 4 um of the 15 um bound for later moves
rtm_lane_SPARE_PITCH := 14.256 16.848
rtm_lane_SPARE_UNITS := u_aligner u_classifier
rtm_lane_SPARE_RADIUS := 11

# The spare groups spread the registers, and the tree builder's own clusters then took 335 leaf buffers where
# release 1.2 had 310. Clusters of up to 24 registers took the tree back to 368 buffers and 0.11 mW less.
rtm_lane_CLOCK_CLUSTER_SIZE := 24
