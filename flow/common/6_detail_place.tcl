source flow/common/setup.tcl
open_checkpoint 5_scan_stitch

estimate_parasitics -placement

# Every port that switches gets a buffer of its own, as sign-off asks. The
# repairs after this leave them in place.
buffer_ports

repair_electrical
detailed_placement

repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "THRESHOLD %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

save_checkpoint 6_detail_place
