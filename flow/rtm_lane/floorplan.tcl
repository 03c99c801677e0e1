# supplies leave the partition on M6 straps, which the top meets from M7
set pdn_top_layer M6
set pdn_pin_layers {M6}
set pdn_m5_pitch 4.32
set pdn_m6_pitch 4.32
