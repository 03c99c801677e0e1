name,figure,value
amur_rtm,bench_cycles_per_flit,4
amur_rtm,bench_min_fill_latency_cycles,19
amur_rtm,cell_area_um2,5973.92
amur_rtm,core_area_um2,50500.5
amur_rtm,die_area_um2,52762.3
amur_rtm,excepted_endpoints,2384
amur_rtm,exceptions,27
amur_rtm,hold_slack_ns,0.008814
amur_rtm,max_delays_ns,1.5
amur_rtm,period_ns,1
amur_rtm,power_mw,125.155
amur_rtm,setup_slack_ns,0.02715
amur_rtm,synth_cells,27821
amur_rtm,timed_endpoints,42768
amur_rtm,wire_length_um,362951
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
