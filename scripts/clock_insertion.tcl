# Clock arrival at the partition pins and at the registers on both sides of
# them, in the assembled design with the extracted parasitics of both levels.
set corner $::env(CORNER)
set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
# The sign-off runs of the two levels, by folder name (the ECO'd design has its own).
set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
set pin_skew_limit [expr {[info exists ::env(PIN_SKEW_LIMIT_PS)] ? $::env(PIN_SKEW_LIMIT_PS) : 30.0}]
set lead_limit [expr {[info exists ::env(LEAD_LIMIT_PS)] ? $::env(LEAD_LIMIT_PS) : 30.0}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "CLOCK ERROR $message"
  exit 2
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# LIBRARIES
foreach suffix {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_[format $group $suffix $corner_tag]]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# DESIGN
read_verilog [need $out/$part_run/layout/final.v]
read_verilog [need $out/$top_run/layout/final.v]
link_design sarangi_top

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [need constraints/sarangi_top.sdc]
set_propagated_clock [all_clocks]

read_spef [need $out/$top_run/parasitics/$corner_tag.spef]
foreach instance $partitions {
  read_spef -path $instance [need $out/$part_run/parasitics/$corner_tag.spef]
}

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
set failed 0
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
  set lead [expr {$mean - $top_mean}]
  set verdict [expr {abs($lead) <= $lead_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CLOCK %s %s pin %.1f ps, insertion %.1f ps, registers mean %.1f (%.1f to %.1f, %d), off the top's mean by %+.1f ps (limit %.0f) %s" \
    $corner $instance $pin_arrival [expr {$mean - $pin_arrival}] $mean $minimum $maximum $count $lead $lead_limit $verdict]
}

set pin_skew [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
set verdict [expr {$pin_skew <= $pin_skew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "CLOCK %s partition pin skew %.1f ps (limit %.0f) %s" $corner $pin_skew $pin_skew_limit $verdict]

set all [concat {*}[dict values $arrivals]]
puts [format "CLOCK %s all registers %.1f to %.1f ps, spread %.1f ps" $corner \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
exit $failed
