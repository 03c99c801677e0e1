# each PHY port over its own partition, straight below the partition's pin on the same layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set aligned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] != "rtm_lane"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > [[$inst getBBox] yMin] + $dbu} {
      continue
    }
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    # the location is the pin's centre, so half the pin's length above the edge keeps it inside the die
    place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER_V) -location [list $x 0.048] -pin_size {0.024 0.096}
    incr aligned
    break
  }
}
puts "pins: $aligned PHY ports over their partitions"

# AHB-Lite, core sources and test on the north edge, round the register block and the core switch
pins_on_edge top 0.30 0.47 {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}
pins_on_edge top 0.47 0.53 {clk_core_a clk_core_b core_rst_n}
pins_on_edge top 0.53 0.62 {hrdata[*] hreadyout hresp}
pins_on_edge top 0.62 0.72 {test_mode scan_en scan_clk scan_in[*] scan_out[*]}
