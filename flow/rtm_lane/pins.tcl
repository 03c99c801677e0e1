# receive PHY and transmit PHY on the south edge, with the receive clocks amid the receive data
pins_on_edge bottom 0.03 0.30 {rx_data[*]}
pins_on_edge bottom 0.31 0.36 {rx_clk_pam4 rx_clk_nrz rx_rst_n rx_valid}
pins_on_edge bottom 0.68 0.97 {tx_valid tx_data[*]}

# the top's side on the north edge: receive words over the receive path, transmit words over the transmit path
pins_on_edge top 0.03 0.40 {rxc_valid rxc_kind[*] rxc_skp_count[*] rxc_data[*]}
pins_on_edge top 0.41 0.47 {dsk_* sts_*}
pins_on_edge top 0.48 0.52 {clk_core core_rst_n}
pins_on_edge top 0.53 0.64 {lane_id[*] lane_rate cfg_* test_mode scan_en scan_in[*] scan_out[*]}
pins_on_edge top 0.68 0.97 {txc_valid txc_kind[*] txc_data[*]}
