# patch port          anchor in the signed-off top: a register pin's net, a cell pin's net, a port's buffered net,
#                     the clock of the register's neighbour, or a register pin that the patch output takes over
clk_core              clock
hclk                  clock
flit_event_next       pin   u_framer.flit_event$_SDFF_PP0_ D
token_flit_next       pin   u_framer.token_flit$_SDFF_PP0_ D
# the branch of the core reset that resets CNT_DESKEW_ERR's counter, behind the start's hold repair
top_rst_n             pin   _35944_ A1
ack_pending_qn        pin   u_counters.ack_pending$_SDFF_PP0_ QN
snap_ack_qn           pin   u_counters.snap_ack$_DFFE_PP_ QN
req_synced_qn         pin   u_counters.u_sync_req.stage2$_DFF_P_ QN
# the clear as it reaches the counter block, behind the start's hold delays for scan shift
snap_clear_qn         pin   _35331_ A
snap_wait_qn          pin   u_regs.snap_wait$_SDFFE_PP1P_ QN
snap_expected_qn      pin   u_regs.snap_expected$_DFFE_PP_ QN
snap_req_qn           pin   u_regs.snap_req$_SDFFE_PP0P_ QN
ack_synced_qn         pin   u_regs.u_sync_ack.stage2$_SDFF_PP0_ QN
quiet_count_qn[0]     pin   u_regs.quiet_count[0]$_SDFFE_PP0P_ QN
quiet_count_qn[1]     pin   u_regs.quiet_count[1]$_SDFFE_PP0P_ QN
quiet_count_qn[2]     pin   u_regs.quiet_count[2]$_SDFFE_PP0P_ QN
quiet_count_qn[3]     pin   u_regs.quiet_count[3]$_SDFFE_PP0P_ QN
quiet_count_qn[4]     pin   u_regs.quiet_count[4]$_SDFFE_PP0P_ QN
quiet_count_qn[5]     pin   u_regs.quiet_count[5]$_SDFFE_PP1P_ QN
hresetn               port  hresetn
hsel                  port  hsel
hready                port  hready
hwrite                port  hwrite
htrans_1              port  htrans[1]
haddr[2]              port  haddr[2]
haddr[3]              port  haddr[3]
haddr[4]              port  haddr[4]
haddr[5]              port  haddr[5]
haddr[6]              port  haddr[6]
haddr[7]              port  haddr[7]
haddr[8]              port  haddr[8]
haddr[9]              port  haddr[9]
haddr[10]             port  haddr[10]
haddr[11]             port  haddr[11]
hrdata_next_old[{i}]  pin   u_regs.hrdata[{i}]$_SDFF_PP0_ D
hrdata_next[{i}]      drive u_regs.hrdata[{i}]$_SDFF_PP0_ D
