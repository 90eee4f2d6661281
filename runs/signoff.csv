name,figure,value
lane_part,bench_cycles,1020
lane_part,bench_mac_rate_ingress_pct,98.04
lane_part,bench_mac_rate_pct,98.04
lane_part,bench_recip_rate_pct,99.33
lane_part,bench_rsqrt_rate_pct,99.33
lane_part,cell_area_um2,4551.92
lane_part,core_area_um2,13844.9
lane_part,die_area_um2,14384.3
lane_part,excepted_endpoints,0
lane_part,exceptions,2
lane_part,hold_slack_ns,0.00901
lane_part,period_ns,1
lane_part,power_mw,28.864
lane_part,setup_slack_ns,0.023753
lane_part,synth_cells,23731
lane_part,timed_endpoints,25666
lane_part,wire_length_um,196760
lane_part_eco,bench_cycles,1020
lane_part_eco,bench_mac_rate_ingress_pct,98.04
lane_part_eco,bench_mac_rate_pct,98.04
lane_part_eco,bench_mac_rate_toggle_pct,98.04
lane_part_eco,bench_recip_rate_pct,99.33
lane_part_eco,bench_rsqrt_rate_pct,99.33
lane_part_eco,cell_area_um2,4564.94
lane_part_eco,core_area_um2,13844.9
lane_part_eco,die_area_um2,14384.3
lane_part_eco,excepted_endpoints,0
lane_part_eco,exceptions,2
lane_part_eco,hold_slack_ns,0.00901
lane_part_eco,period_ns,1
lane_part_eco,power_mw,29.2199
lane_part_eco,setup_slack_ns,0.024224
lane_part_eco,synth_cells,23875
lane_part_eco,timed_endpoints,25666
lane_part_eco,wire_length_um,198746
sarangi_top,bench_cycles,1020
sarangi_top,bench_mac_rate_ingress_pct,98.04
sarangi_top,bench_mac_rate_pct,98.04
sarangi_top,bench_recip_rate_pct,99.33
sarangi_top,bench_rsqrt_rate_pct,99.33
sarangi_top,cell_area_um2,4544.29
sarangi_top,core_area_um2,91383.1
sarangi_top,die_area_um2,94167.1
sarangi_top,excepted_endpoints,401
sarangi_top,exceptions,16
sarangi_top,hold_slack_ns,0.01128
sarangi_top,max_delays_ns,1
sarangi_top,period_ns,1
sarangi_top,power_mw,139.012
sarangi_top,setup_slack_ns,0.069586
sarangi_top,synth_cells,20857
sarangi_top,timed_endpoints,32154
sarangi_top,wire_length_um,428033
sarangi_top_eco,bench_cycles,1020
sarangi_top_eco,bench_mac_rate_ingress_pct,98.04
sarangi_top_eco,bench_mac_rate_pct,98.04
sarangi_top_eco,bench_mac_rate_toggle_pct,98.04
sarangi_top_eco,bench_recip_rate_pct,99.33
sarangi_top_eco,bench_rsqrt_rate_pct,99.33
sarangi_top_eco,cell_area_um2,4544.29
sarangi_top_eco,core_area_um2,91383.1
sarangi_top_eco,die_area_um2,94167.1
sarangi_top_eco,excepted_endpoints,401
sarangi_top_eco,exceptions,16
sarangi_top_eco,hold_slack_ns,0.01128
sarangi_top_eco,max_delays_ns,1
sarangi_top_eco,period_ns,1
sarangi_top_eco,power_mw,140.421
sarangi_top_eco,setup_slack_ns,0.069586
sarangi_top_eco,synth_cells,20857
sarangi_top_eco,timed_endpoints,32154
sarangi_top_eco,wire_length_um,428033
