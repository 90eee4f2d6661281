set label FLAT
set corner $::env(CORNER)
set mode $::env(MODE)
set case "$mode $corner"
source scripts/flat_design.tcl

# REPORTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns

# Paths that cross a partition's boundary, from the top into it and back.
foreach instance $partitions {
  report_checks -path_delay max -through [get_pins $instance/*] -group_path_count 1
  report_checks -path_delay min -through [get_pins $instance/*] -group_path_count 1
}

# VERDICT
# Setup is judged at the slow corner only, hold at both.
if {$corner eq "slow"} {
  puts [format "FLAT %s setup %.1f ps" $case [expr {$setup * 1e12}]]
  if {$setup < 0} {
    puts "FLAT FAIL $case setup slack below 0"
    set failed 1
  }
}
puts [format "FLAT %s hold %.1f ps" $case [expr {$hold * 1e12}]]
if {$hold < 0} {
  puts "FLAT FAIL $case hold slack below 0"
  set failed 1
}
exit $failed
