# The router's coupling queries, for the delay bound (scripts/coupling.tcl and
# scripts/coupled_timing.tcl), which source this file. Each calls the
# caller's fail on a report it cannot read.

# {wire coupled unnamed} in fF over the design, on one side (min or max).
proc coupling_totals {side} {
  with_output_to_variable text {report_net_couplings -$side}
  if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)\.} $text -> wire coupled unnamed]} {
    fail "unread summary of report_net_couplings -$side: [string trim $text]"
  }
  return [list $wire $coupled $unnamed]
}

# {wire coupled unnamed {{aggressor fF} ...}} of one net on one side.
proc net_coupling_pairs {side net} {
  with_output_to_variable text {report_net_couplings -$side -digits 4 $net}
  if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)} $text -> wire coupled unnamed]} {
    fail "unread report_net_couplings of [get_full_name $net]: [string trim $text]"
  }
  set aggressors {}
  foreach line [split $text \n] {
    if {[regexp {^  (\S+) ([0-9.]+)$} $line -> aggressor value]} {
      lappend aggressors [list $aggressor $value]
    }
  }
  return [list $wire $coupled $unnamed $aggressors]
}
