# SCAN INPUT ALLOWANCE (flow/sarangi_top/settings.tcl)
# The partitions' timing views time their scan inputs at the pin without the
# couplings inside the partition, and the paths from the top's scan inputs
# to the partitions' chains are the longest wires of the top. While the
# setup repairs under the delay bound run, the scan inputs that feed the
# partitions' chains arrive coupling_scan_input_allowance later than the
# constraints say; afterwards the constraints' delay is set again.
proc scan_input_delay {} {
  set text [read [set channel [open constraints/sarangi_top.sdc]]][close $channel]
  if {![regexp {\nset_input_delay \{\*\}\$core_outside -max ([0-9.]+) \$core_scan_inputs\n} $text -> delay]} {
    error "no maximum delay of the core scan inputs in constraints/sarangi_top.sdc"
  }
  return $delay
}

proc set_scan_input_allowance {allowance} {
  set ports {}
  for {set chain 0} {$chain < $::scan_first_port} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  if {[llength $ports] != $::scan_first_port} {
    error "expected $::scan_first_port scan inputs of the partitions' chains, found [llength $ports]"
  }
  set_input_delay {*}[at_mean_arrival core_clk] -max [expr {[scan_input_delay] + $allowance}] $ports
  puts [format "SCAN INPUTS %d ports at %+.1f ps of the constraints' delay" [llength $ports] $allowance]
}

# Setup repair under the delay bound to a margin, with the allowance on the
# scan inputs.
proc repair_bound_setup {margin args} {
  set_scan_input_allowance $::coupling_scan_input_allowance
  repair_timing -setup -setup_margin $margin {*}$args
  set_scan_input_allowance 0.0
}
