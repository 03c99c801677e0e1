# release 1.4: STATUS[11] align_lost and ID[7:0] 0x02, on release 1.3's routed top

# ID[7:0] from 0x01 to 0x02: the loads of bit 0 move from its tie-high cell to the tie-low cell beside it,
# those of bit 1 the other way
proc move_bit {from from_pin to to_pin} {
  set target [eco_net u_regs.u_revision.$to $to_pin]
  if {$target eq ""} {
    set target u_regs.u_revision.${to}_out
    eco_create_net $target
    eco_connect u_regs.u_revision.$to $to_pin $target
  }
  eco_move_loads [eco_net u_regs.u_revision.$from $from_pin] $target
}

move_bit u_high_0 H u_low_0 L
move_bit u_low_1 L u_high_1 H

# nets of the release that the fix reads
set sync_last {u_regs.u_sync_status.stage2[8]$_SDFF_PP0_}
set aligned_n [eco_net $sync_last QN]
set aligned [eco_net _32016_ Y]
set reset [eco_net hresetn_port_buffer13 Y]
set reset_n [eco_net _33595_ Y]
set write_cnt_ctrl [eco_net _49380_ Y]
set write_data_1 [eco_net hwdata_1__port_buffer20 Y]
set read_status [eco_net _31920_ Y]
set read_11 {u_regs.hrdata[11]$_SDFF_PP0_}
set read_11_next [eco_net $read_11 D]

# bus clock leaf, scan enable and chain link of the register that the two flops go ahead of
set chain_next {u_regs.data_addr[0]$_SDFF_PP0_}
set leaf [eco_net $chain_next CLK]
set scan_enable [eco_net $chain_next SE]
set chain_in [eco_net $chain_next SI]

# group 55, beside the bus decode: every input that the fix uses leaves its tie first
set group spare_55
foreach {cell pins} {flop_0 {CLK D SE SI} flop_1 {CLK D SE SI} mux {A1 A2 B1 B2} nor {A B} nand {A B}
                     inv_0 {A} aoi {A1 A2 B} oai {A1 A2}} {
  foreach pin $pins {
    eco_disconnect ${group}_$cell $pin
  }
}

# aligned_last, reset with hresetn
eco_create_net eco_aligned_last_next
eco_create_net eco_aligned_last_n
eco_connect ${group}_mux A1 $reset
eco_connect ${group}_mux A2 $aligned
eco_connect ${group}_mux B1 ${group}_low
eco_connect ${group}_mux B2 ${group}_low
eco_connect ${group}_mux Y eco_aligned_last_next
eco_connect ${group}_flop_0 D eco_aligned_last_next
eco_connect ${group}_flop_0 QN eco_aligned_last_n

# a fall of the synchronized alignment
eco_create_net eco_align_fall
eco_connect ${group}_nor A eco_aligned_last_n
eco_connect ${group}_nor B $aligned
eco_connect ${group}_nor Y eco_align_fall

# write of 1 to CNT_CTRL[1], low active
eco_create_net eco_lost_clear_n
eco_connect ${group}_nand A $write_cnt_ctrl
eco_connect ${group}_nand B $write_data_1
eco_connect ${group}_nand Y eco_lost_clear_n

# align_lost: set by a fall, even in the cycle of a clear, and reset with hresetn
eco_create_net eco_align_lost_n
eco_create_net eco_align_lost
eco_create_net eco_align_lost_hold_n
eco_create_net eco_align_lost_next
eco_connect ${group}_flop_1 QN eco_align_lost_n
eco_connect ${group}_inv_0 A eco_align_lost_n
eco_connect ${group}_inv_0 Y eco_align_lost
eco_connect ${group}_aoi A1 eco_align_lost
eco_connect ${group}_aoi A2 eco_lost_clear_n
eco_connect ${group}_aoi B eco_align_fall
eco_connect ${group}_aoi Y eco_align_lost_hold_n
eco_connect ${group}_oai A1 $reset_n
eco_connect ${group}_oai A2 eco_align_lost_hold_n
eco_connect ${group}_oai Y eco_align_lost_next
eco_connect ${group}_flop_1 D eco_align_lost_next

# both flops on the leaf of the register they precede, in its chain
eco_disconnect $chain_next SI
foreach cell {flop_0 flop_1} {
  eco_connect ${group}_$cell CLK $leaf
  eco_connect ${group}_$cell SE $scan_enable
}
eco_connect ${group}_flop_0 SI $chain_in
eco_connect ${group}_flop_1 SI eco_aligned_last_n
eco_connect $chain_next SI eco_align_lost_n

# STATUS[11] read in group 44, beside hrdata[11]: the next value, as the other bits are read
set group spare_44
eco_create_net eco_read_11_next
eco_disconnect $read_11 D
foreach pin {A1 B1 B2} {
  eco_disconnect ${group}_mux $pin
}
eco_connect ${group}_mux A1 $read_11_next
eco_connect ${group}_mux B1 $read_status
eco_connect ${group}_mux B2 eco_align_lost_next
eco_connect ${group}_mux Y eco_read_11_next
eco_connect $read_11 D eco_read_11_next
