# partitions: the core's M7 straps cross each one and drop onto its M6 supply pins
define_pdn_grid -name partition -macro -cells rtm_lane -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet straps of their own on M5, which the core's M6 meets
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
