name,figure,value
lane_part,bench_cycles,1020
lane_part,bench_mac_rate_ingress_pct,98.04
lane_part,bench_mac_rate_pct,98.04
lane_part,bench_recip_rate_pct,99.33
lane_part,bench_rsqrt_rate_pct,99.33
lane_part,cell_area_um2,4590.05
lane_part,core_area_um2,13763.9
lane_part,die_area_um2,14301.7
lane_part,excepted_endpoints,0
lane_part,exceptions,2
lane_part,hold_slack_ns,0.006465
lane_part,period_ns,1
lane_part,power_mw,28.6559
lane_part,setup_slack_ns,0.022864
lane_part,synth_cells,23665
lane_part,timed_endpoints,25666
lane_part,wire_length_um,191563
