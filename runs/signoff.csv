name,figure,value
lane_part,bench_cycles,1020
lane_part,bench_mac_rate_ingress_pct,98.04
lane_part,bench_mac_rate_pct,98.04
lane_part,bench_recip_rate_pct,99.33
lane_part,bench_rsqrt_rate_pct,99.33
lane_part,cell_area_um2,4633.17
lane_part,core_area_um2,13844.9
lane_part,die_area_um2,14384.3
lane_part,excepted_endpoints,0
lane_part,exceptions,2
lane_part,hold_slack_ns,0.005497
lane_part,period_ns,1
lane_part,power_mw,28.8792
lane_part,setup_slack_ns,0.032055
lane_part,synth_cells,23911
lane_part,timed_endpoints,25666
lane_part,wire_length_um,193352
sarangi_top,bench_cycles,1020
sarangi_top,bench_mac_rate_ingress_pct,98.04
sarangi_top,bench_mac_rate_pct,98.04
sarangi_top,bench_recip_rate_pct,99.33
sarangi_top,bench_rsqrt_rate_pct,99.33
sarangi_top,cell_area_um2,5742.45
sarangi_top,core_area_um2,91383.1
sarangi_top,die_area_um2,94167.1
sarangi_top,excepted_endpoints,392
sarangi_top,exceptions,15
sarangi_top,hold_slack_ns,0.006741
sarangi_top,max_delays_ns,1
sarangi_top,period_ns,1
sarangi_top,power_mw,139.371
sarangi_top,setup_slack_ns,0.060897
sarangi_top,synth_cells,20827
sarangi_top,timed_endpoints,32122
sarangi_top,wire_length_um,463520
