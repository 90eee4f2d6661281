source flow/common/setup.tcl
open_checkpoint 7_cts
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
# The route fails on any overflow left after its rounds, which stops the flow
# ahead of detailed routing.
rule_clock_nets
rule_noise_nets
global_route -verbose -congestion_report_file $build/8_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The kit has no antenna rules, so no antenna repair runs here.
global_route -start_incremental
repair_electrical
repair_timing_coupled
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/8_congestion.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_latency
report_clock_skew
foreach scene $corners {
  puts "CORNER $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators

save_checkpoint 8_global_route
