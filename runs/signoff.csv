name,figure,value
evp_chip,bench_event_interval,384
evp_chip,bench_mac_lanes,2
evp_chip,bench_sort_latency,458
evp_chip,cell_area_um2,1.46158e+06
evp_chip,core_area_um2,5.42182e+06
evp_chip,die_area_um2,9.32838e+06
evp_chip,event_interval_lane_cycles,768
evp_chip,excepted_endpoints,413
evp_chip,exceptions,19
evp_chip,hold_slack_ns,0.06836
evp_chip,max_delays_ns,32
evp_chip,period_ns,8.333
evp_chip,power_mw,84.0126
evp_chip,setup_slack_ns,0.040018
evp_chip,sort_latency_over_unmixing,74
evp_chip,synth_cells,114108
evp_chip,timed_endpoints,86170
evp_chip,wire_length_um,4.76901e+06
