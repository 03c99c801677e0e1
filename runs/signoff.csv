name,figure,value
rtm_lane,cell_area_um2,2351.59
rtm_lane,core_area_um2,3602.78
rtm_lane,die_area_um2,3881.78
rtm_lane,excepted_endpoints,640
rtm_lane,exceptions,21
rtm_lane,hold_slack_ns,0.005935
rtm_lane,max_delays_ns,1.5
rtm_lane,period_ns,1
rtm_lane,power_mw,7.32666
rtm_lane,setup_slack_ns,0.097479
rtm_lane,synth_cells,11021
rtm_lane,timed_endpoints,23813
rtm_lane,wire_length_um,94078.4
