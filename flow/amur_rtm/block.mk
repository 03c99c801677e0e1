BLOCKS += amur_rtm
amur_rtm_ALIAS := top

# the top's own chains follow the lanes' on the scan ports
amur_rtm_SCAN_CHAINS := 8
amur_rtm_SCAN_IN := scan_in
amur_rtm_SCAN_OUT := scan_out
amur_rtm_SCAN_EXCLUDED_CLOCKS := clk_core_a clk_core_b
