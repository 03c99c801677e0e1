# the deskew head, fill and skip ports, on free tracks of the top edge just west of the other deskew ports
set added_pins {
  dsk_skip     20.316
  dsk_head[4]  20.220
  dsk_head[3]  20.124
  dsk_head[2]  20.028
  dsk_head[1]  19.932
  dsk_head[0]  19.836
  dsk_fill[4]  19.740
  dsk_fill[3]  19.644
  dsk_fill[2]  19.548
  dsk_fill[1]  19.452
  dsk_fill[0]  19.356
}
foreach {name x} $added_pins {
  pin_beside_frame $name M5 $x 86.358 0.024 0.084
  incr added
}
