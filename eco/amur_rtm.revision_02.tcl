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
