source flow/common/setup.tcl
source flow/sarangi_top/bound_repair.tcl
open_checkpoint 7_cts
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
# The route fails on any overflow left after its rounds, which stops the flow
# ahead of detailed routing.
rule_clock_nets
rule_noise_nets
global_route -verbose -congestion_report_file $build/8_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The kit has no antenna rules, so no antenna repair runs here.
global_route -start_incremental

# CLOCK ADVANCE
# Routed trunk wires are longer than placement estimates, so the padding
# between the trunk and the register tree is chosen again on global routes.
source flow/sarangi_top/clock_lead.tcl
find_trunk
set counts {}
for {set count [expr {$pad_count - $lead_retune_range}]} {$count <= $pad_count + $lead_retune_range} {incr count} {
  lappend counts $count
}
choose_pads $counts -global_routing
rule_clock_nets
global_connect
detailed_placement
report_lead -global_routing

repair_electrical

# The scan enable runs the length of the strip and switches in shift, and its
# detailed wires ended over the slew limit at 40 pins when it was repaired
# like every other net (r07). Its tree alone is repaired again with 30% of each
# slew limit in hand, every other net held as it is.
set enable_nets {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && $net ni $enable_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "SCAN ENABLE tree of [llength $enable_nets] nets repaired with a slew margin of 30%"
repair_electrical -slew_margin 30
foreach net $held {
  $net setDoNotTouch 0
}

# SETUP REPAIR UNDER THE DELAY BOUND
# The platform's layer values read the top's wires above their extraction
# (the register tree's root net 54.5 fF on global routes, 38.3 fF extracted;
# endpoint slacks a median 20 ps and up to 65 ps under the extracted ones),
# and the common repair raises them by the coupling share on top of that. On
# the top of run r26 that read the seed SRAMs' read paths 150 ps below their
# extracted slack under the bound (-68 against +82 ps), and the repair chased
# 596 ends from -216 ps: its buffering step inserted 1,772 buffers, where on
# release 1.3's top the same step was taken back because its worst end was a
# scan input's wire that no step could mend. Both tops came to the same setup
# under the bound once routed (+10.5 and +11.3 ps). With the kit's extraction
# rules the estimates foretell the extraction (endpoint slacks within -20 to
# +10 ps of the routed ones on that top), so setup is repaired here on the
# rules with every lateral coupling doubled, as the delay bound reads it, to
# the flow's margin; the repair after routing keeps coupling_setup_margin on
# its extraction. Aimed at that margin here too, the repair inserted 836
# buffers and took out 388 for a routed bound no better after its repair
# (run r27's third layout).
proc bound_rules {source target} {
  set in [open $source]
  set out [open $target w]
  set section ""
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ (\w+)} $line -> kind]} {
      set section $kind
    } elseif {$section in {OVER UNDER OVERUNDER} && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lset line 1 [expr {2.0 * [lindex $line 1]}]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "no coupling tables in $source"
  }
  puts "BOUND RULES $scaled coupling entries doubled in $target"
  return $target
}
set_extraction_rules_file [bound_rules $platform/rcx_patterns.rules $build/8_bound.rules]
estimate_parasitics -global_routing
repair_bound_setup $setup_margin
# Back to the layer values, on which hold is repaired as before.
source $platform/setRC.tcl
estimate_parasitics -global_routing
if {!$hold_after_route_only} {
  repair_hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/8_congestion.rpt
check_placement

# REPORTS
report_lead -global_routing
estimate_parasitics -global_routing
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
report_check_types -max_slew -max_capacitance -violators

save_checkpoint 8_global_route
