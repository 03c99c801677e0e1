name,figure,value
amur_rtm,bench_cycles_per_flit,4
amur_rtm,bench_port_to_port_min_fill_latency_cycles,16
amur_rtm,cell_area_um2,5874.28
amur_rtm,core_area_um2,50500.5
amur_rtm,die_area_um2,52762.3
amur_rtm,excepted_endpoints,2716
amur_rtm,exceptions,34
amur_rtm,hold_slack_ns,0.001808
amur_rtm,max_delays_ns,1.5
amur_rtm,own_power_mw,20.1938
amur_rtm,period_ns,1
amur_rtm,power_mw,117.762
amur_rtm,setup_slack_ns,0.049104
amur_rtm,synth_cells,26419
amur_rtm,timed_endpoints,44265
amur_rtm,wire_length_um,399751
rtm_lane,cell_area_um2,2380.01
rtm_lane,core_area_um2,3602.78
rtm_lane,die_area_um2,3881.78
rtm_lane,excepted_endpoints,672
rtm_lane,exceptions,25
rtm_lane,hold_slack_ns,0.005989
rtm_lane,max_delays_ns,1.5
rtm_lane,period_ns,1
rtm_lane,power_mw,6.65519
rtm_lane,setup_slack_ns,0.038836
rtm_lane,synth_cells,10896
rtm_lane,timed_endpoints,24173
rtm_lane,wire_length_um,107009
