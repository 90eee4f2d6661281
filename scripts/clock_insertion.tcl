# Clock arrival at the partition pins and at the registers on both sides of
# them, in the assembled design with the extracted parasitics of both levels.
set label CLOCK
set corner $::env(CORNER)
set mode func
set case $corner
set pin_skew_limit [expr {[info exists ::env(PIN_SKEW_LIMIT_PS)] ? $::env(PIN_SKEW_LIMIT_PS) : 30.0}]
set offset_limit [expr {[info exists ::env(OFFSET_LIMIT_PS)] ? $::env(OFFSET_LIMIT_PS) : 30.0}]
source scripts/flat_design.tcl

# ARRIVALS
# Midway between early and late rising arrival, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Registers of core_clk without macros and clock gates, as the port budgets
# count them, sorted by level.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} continue
  set owner top
  foreach instance $partitions {
    if {[string match $instance/* [get_full_name $pin]]} {
      set owner $instance
    }
  }
  dict lappend arrivals $owner [arrival $pin]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

foreach owner [concat top $partitions] {
  if {![dict exists $arrivals $owner]} {
    fail "no core_clk registers in $owner"
  }
}
lassign [summary [dict get $arrivals top]] top_mean top_min top_max top_count
puts [format "CLOCK %s top registers mean %.1f ps, %.1f to %.1f, %d registers" \
  $corner $top_mean $top_min $top_max $top_count]

# PARTITION PINS
# The clock pin's arrival is taken at the first cell inside the partition.
set pin_arrivals {}
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
  set inside {}
  foreach load $loads {
    if {[string match $instance/* [get_full_name $load]]} {
      lappend inside [arrival $load]
    }
  }
  if {![llength $inside]} {
    fail "no cell inside $instance on its clock pin"
  }
  set pin_arrival [tcl::mathfunc::max {*}$inside]
  lappend pin_arrivals $pin_arrival

  lassign [summary [dict get $arrivals $instance]] mean minimum maximum count
  set offset [expr {$mean - $top_mean}]
  set verdict [expr {abs($offset) <= $offset_limit ? "PASS" : "FAIL"}]
  puts [format "CLOCK %s %s pin %.1f ps, insertion %.1f ps, registers mean %.1f (%.1f to %.1f, %d), off the top's mean by %+.1f ps (limit %.0f) %s" \
    $corner $instance $pin_arrival [expr {$mean - $pin_arrival}] $mean $minimum $maximum $count $offset $offset_limit $verdict]
  if {$verdict eq "FAIL"} {
    puts [format "CLOCK FAIL %s %s registers off the top's mean by over %.0f ps" $corner $instance $offset_limit]
    set failed 1
  }
}

set pin_skew [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
set verdict [expr {$pin_skew <= $pin_skew_limit ? "PASS" : "FAIL"}]
puts [format "CLOCK %s partition pin skew %.1f ps (limit %.0f) %s" $corner $pin_skew $pin_skew_limit $verdict]
if {$verdict eq "FAIL"} {
  puts [format "CLOCK FAIL %s partition pin skew over %.0f ps" $corner $pin_skew_limit]
  set failed 1
}

# FABRIC CLOCK
# The AHB-Lite side has no partition to match; its insertion is reported for
# the chip's tree.
set fabric {}
foreach pin [all_registers -rise_clock fab_clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend fabric [arrival $pin]
  }
}
if {![llength $fabric]} {
  fail "no fab_clk registers"
}
lassign [summary $fabric] fabric_mean fabric_min fabric_max fabric_count
puts [format "CLOCK %s fab_clk registers mean %.1f ps, %.1f to %.1f, %d registers" \
  $corner $fabric_mean $fabric_min $fabric_max $fabric_count]

set all [concat {*}[dict values $arrivals]]
puts [format "CLOCK %s all registers %.1f to %.1f ps, spread %.1f ps" $corner \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
exit $failed
