name,figure,value
amur_rtm,bench_cycles_per_flit,4
amur_rtm,bench_port_to_port_min_fill_latency_cycles,19
amur_rtm,cell_area_um2,5720.42
amur_rtm,core_area_um2,50500.5
amur_rtm,die_area_um2,52762.3
amur_rtm,excepted_endpoints,2724
amur_rtm,exceptions,32
amur_rtm,hold_slack_ns,0.004772
amur_rtm,max_delays_ns,1.5
amur_rtm,own_power_mw,19.7838
amur_rtm,period_ns,1
amur_rtm,power_mw,115.949
amur_rtm,setup_slack_ns,0.038237
amur_rtm,synth_cells,25426
amur_rtm,timed_endpoints,43545
amur_rtm,wire_length_um,390146
rtm_lane,cell_area_um2,2259.49
rtm_lane,core_area_um2,3602.78
rtm_lane,die_area_um2,3881.78
rtm_lane,excepted_endpoints,672
rtm_lane,exceptions,25
rtm_lane,hold_slack_ns,0.006563
rtm_lane,max_delays_ns,1.5
rtm_lane,period_ns,1
rtm_lane,power_mw,6.48645
rtm_lane,setup_slack_ns,0.089087
rtm_lane,synth_cells,9867
rtm_lane,timed_endpoints,23843
rtm_lane,wire_length_um,106738
