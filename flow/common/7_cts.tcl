source flow/common/setup.tcl
open_checkpoint 6_detail_place

set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at a resistance near M3's. The tree is
# routed on M5 and above, so it is estimated with M5's values.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, which clocks them
# well ahead of the registers. Their pins come off the clock net here and are
# hung on the register tree once it stands.
set macro_clock_pins {}
set macro_clock_ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  foreach bterm [[$iterm getNet] getBTerms] {
    dict set macro_clock_ports [$bterm getName] 1
  }
  lappend macro_clock_pins $iterm
  $iterm disconnect
}
if {[dict size $macro_clock_ports] != 1} {
  error "macro clock pins hang on ports [dict keys $macro_clock_ports], not on one clock port"
}
set macro_clock_port [lindex [dict keys $macro_clock_ports] 0]

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pin. Its feed is the net
# of the ungated tree, among those whose drivers stand nearest, that brings
# the macro's clock closest to the registers' mean arrival at the slow corner.
proc ungated {net port} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
          return 0
        }
        set next [$input getNet]
      }
    }
    set net $next
  }
  return 0
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set tree_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni [concat $clock_buffers $clock_root_buffer]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[ungated $net $macro_clock_port]} {
    lappend tree_drivers $inst
  }
}
puts "CTS [llength $tree_drivers] buffers of the ungated tree"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [all_clocks] {
  if {$macro_clock_port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
    set macro_clock $clock
  }
}
set target [mean_clock_arrival $macro_clock slow]
puts [format "CTS mean register arrival %.1f ps at the slow corner" $target]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set index 0
foreach iterm $macro_clock_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set ranked {}
  foreach driver $tree_drivers {
    lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
  }
  set candidates [lrange [lsort -integer -index 0 $ranked] 0 [expr {$macro_clock_candidates - 1}]]

  set macro [[$iterm getInst] getName]
  $iterm connect [[[lindex $candidates 0 1] findITerm Y] getNet]
  set side [expr {$pin_x < $core_middle ? 1 : -1}]
  set location [list [expr {double($pin_x) / $dbu + $side * $macro_clock_offset}] [expr {double($pin_y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/$macro_clock_pin] \
    -location $location -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  set best ""
  foreach candidate $candidates {
    set feed [[[lindex $candidate 1] findITerm Y] getNet]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set gap [expr {abs([rise_arrival [get_pins $macro/$macro_clock_pin]] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $feed
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best
  puts [format "CTS %s fed from %s, %.1f ps from the mean" $macro [$best getName] $best_gap]
  incr index
}
detailed_placement

# SCAN ORDER
# The chains were stitched by location before the tree existed. Reordered by
# the tree's arrivals, few scan inputs are left that the hold repair below
# has to pad.
estimate_parasitics -placement
source flow/common/scan_order.tcl

# PORT BUDGETS
# The SDC measures the port delays from the registers' mean clock arrival,
# which exists only once the tree is built.
read_sdc $build/synth.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_electrical
repair_timing -setup -setup_margin $setup_margin
if {!$hold_after_route_only} {
  repair_hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_latency
report_clock_skew
foreach scene $corners {
  puts "CORNER $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

save_checkpoint 7_cts
