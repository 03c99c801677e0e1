# the scan bypass stays off the core tree, which feeds it only in shift
set switch_flops [detach_switch_flops u_clock.u_switch]
set bypass [detach_clock_pins {u_clock.u_switch.u_bypass.u_mux/B1}]

# core tree from clk_core, lane tree from the switch output, one tree for both rates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers {*}$::clock_tree_options

rejoin_switch_flops u_clock.u_switch $switch_flops
foreach {iterm net} $bypass {
  attach_clock_pin $iterm $net
}
