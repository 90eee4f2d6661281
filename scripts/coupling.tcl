# COUPLING BOUND
# Sign-off times every coupling capacitance as grounded at its extracted
# value. The bound reads one side of the analysis with the couplings scaled
# as for aggressors that switch against the victim (SS, late side, twice the
# value) or with it (FF, early side, none), and the other side as extracted.
# The first entry of each corner is the bounded side. The couplings are kept
# by pairs of nets, so that each net's strongest aggressors can be named.
set coupling_reads [dict get {
  slow {{-max -coupling_reduction_factor 2} {-min -coupling_reduction_factor 1}}
  fast {{-min -coupling_reduction_factor 0} {-max -coupling_reduction_factor 1}}
} $corner]
set coupling_factor {}
foreach reading $coupling_reads {
  dict set coupling_factor [string range [lindex $reading 0] 1 end] [lindex $reading 2]
}
set bound_side [string range [lindex $coupling_reads 0 0] 1 end]
set coupling_reads [lmap reading $coupling_reads {linsert $reading end -keep_capacitive_coupling}]

# {wire coupled unnamed} in fF of one side, from the router's coupling
# queries (COUPLING_QUERIES).
if {![info exists ::env(COUPLING_QUERIES)]} {
  fail "COUPLING_QUERIES is not set"
}
source [need $::env(COUPLING_QUERIES)]
proc coupling_sums {side} {
  return [coupling_totals $side]
}

# The timer takes the factor without a word, so the wire capacitance of both
# sides is compared: the late side must exceed the early one by the coupled
# total, to named nets or not, times the difference of their factors.
proc check_coupling {late_factor early_factor} {
  lassign [coupling_sums max] late coupled unnamed
  lassign [coupling_sums min] early
  set expected [expr {($late_factor - $early_factor) * ($coupled + $unnamed)}]
  set tolerance [expr {1e-4 * $late + 0.01}]
  puts [format "%s %s couplings: %.1f fF of %.1f fF wire, %.1f fF unnamed; wire late %.1f fF, early %.1f fF" \
    $::label $::case $coupled $late $unnamed $late $early]
  if {$coupled <= 0} {
    fail "no coupling capacitance was kept"
  }
  if {abs($late - $early - $expected) > $tolerance} {
    fail [format "late side %.1f fF and early side %.1f fF differ by other than %.1f fF" $late $early $expected]
  }
}
