# ECO 4: FINAL VIEWS
# As the frozen flow's 10_final: database, DEF and netlist for sign-off,
# written ahead of extraction, then the parasitics and the reports.

source flow/eco/setup.tcl
open_eco_checkpoint 3_repair

# HAND-OFF VIEWS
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

# Writeback stage 2, whose next state the ECO changed.
set writeback [get_pins -hierarchical *wb2_data_q*/D]
report_checks -path_delay max -scenes slow -to $writeback -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -to $writeback -format full_clock_expanded
