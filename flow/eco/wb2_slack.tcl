# WRITEBACK 2 SLACK
# Worst setup and hold slack of the paths into writeback stage 2's data
# registers (wb2_data_q), for one routed database with its extracted
# parasitics, at one corner a session (CORNER), as sign-off times them.
# Environment: SLACK_DB, SLACK_SPEF, SLACK_LABEL, SLACK_OUT (a line is added).

source flow/eco/setup.tcl
open_eco_database $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)

set writeback [get_pins -hierarchical *wb2_data_q*/D]
if {[llength $writeback] != 64} {
  error "expected the 64 data pins of wb2_data_q, found [llength $writeback]"
}

proc worst {kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -to $::writeback -format end -group_path_count 1
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      return [list $slack $endpoint]
    }
  }
  error "no $kind path into wb2_data_q"
}

lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
report_checks -path_delay max -to $writeback -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -to $writeback -format full_clock_expanded
set line [join [list $::env(SLACK_LABEL) $corner $setup $setup_end $hold $hold_end] \t]
puts "WB2 $line"
set out [open $::env(SLACK_OUT) a]
puts $out $line
close $out
