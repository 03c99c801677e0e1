# The core clock is asked at a third of its period. The counter's cells stand among the signed-off logic, where
# the wires are longer than synthesis assumes: a 1 ns target gave a ripple incrementer of 1.6 ns once placed.
create_clock -name clk_core -period 350 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]

# the framer's next states arrive late in the cycle, so the drop event takes one gate
set_input_delay 250 -clock clk_core [get_ports {flit_event_next token_flit_next}]
set_input_delay 50 -clock clk_core [get_ports {top_rst_n ack_pending_qn snap_ack_qn req_synced_qn snap_clear_qn}]
set_input_delay 100 -clock hclk [get_ports {snap_wait_qn snap_expected_qn snap_req_qn ack_synced_qn quiet_count_qn*}]
set_input_delay 1375 -clock hclk [get_ports {hresetn hsel hready htrans_1 hwrite haddr*}]
set_input_delay 1500 -clock hclk [get_ports hrdata_next_old*]
set_output_delay 0 -clock hclk [get_ports {hrdata_next[*]}]

# the new cells spread over some 70 um beside their neighbours, so wide nets are buffered here
set_max_fanout 8 [current_design]
set_max_transition 150 [current_design]

# the snapshot and the clear cross between the clocks as held values, bounded by the top's own constraints
set_clock_groups -asynchronous -group clk_core -group hclk
