add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset [expr {$pdn_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset [expr {$pdn_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# a top strap layer over the core and the blocks
if {$pdn_top_layer == "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 2}]
  # V6 cuts at the stock pitch stand 34 nm apart, under the 45 nm that the deck wants
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# macro and block grids of the block's own
if {[file exists $block_dir/pdn.tcl]} {
  source $block_dir/pdn.tcl
}

pdngen
