source flow/common/setup.tcl
open_checkpoint 9_detailed_route

# HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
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
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

# PARASITICS FOR THE CROSSTALK CHECKS
# The flow's own views for the checks keep every coupling, however small.
# Sign-off's extraction grounds those under 0.1 fF; at the default threshold
# far more are grounded (27% coupling in the partition where sign-off reads
# 49%), and the crosstalk checks would see none on most nets. The timing views above keep
# the default, which gives the same grounded capacitance.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
write_spef $build/final_coupled.spef
