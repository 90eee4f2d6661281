source flow/common/setup.tcl
source flow/sarangi_top/clock_lead.tcl
source flow/sarangi_top/port_budget_repair.tcl
source flow/sarangi_top/bound_repair.tcl
open_checkpoint 8_global_route
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/9_route_drc.rpt -verbose 1

# Every marker left by the router fails the stage.
set markers 0
if {[file exists $build/9_route_drc.rpt]} {
  set report [open $build/9_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "ROUTE $markers router markers"
if {$markers} {
  error "detailed routing left $markers markers, listed in $build/9_route_drc.rpt"
}

# COUPLING REPAIR
# The repair on global routes scales every wire by the level's mean coupling
# share, and some nets couple far more on their routed wires (the strip's
# context broadcast and the seed SRAMs' write data, about 70%). So the routed
# design is timed again on its extraction with the delay bound's readings,
# setup at SS with every coupling doubled and hold at FF without them, and
# repaired: slew and load first, since a long net into an SRAM whose slew
# grows with its couplings (the seed SRAMs' write data, 60 fF coupled) loses
# 220 ps to the SRAM's setup time and sizing alone did not mend it, then setup
# by sizing in place and buffers, and hold by hold cells. The changed cells are
# legalized with every other cell locked, and their nets routed again.
proc read_bound_parasitics {spef} {
  read_spef -corner slow -max -coupling_reduction_factor 2 $spef
  read_spef -corner slow -min $spef
  read_spef -corner fast -min -coupling_reduction_factor 0 $spef
  read_spef -corner fast -max $spef
}

# The extraction keeps every coupling, however small: at its default threshold
# the small ones are grounded, and the partition read 27% coupling where
# sign-off's extraction reads 49%.
proc bound_slack {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $::build/9_coupling.spef
  read_bound_parasitics $::build/9_coupling.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "COUPLING %s: setup %.1f ps at SS with couplings doubled, hold %.1f ps at FF without them" \
    $label $setup $hold]
  return [list $setup $hold]
}

# Legalizes the cells added or resized since the snapshot with every other
# cell locked, and routes their nets again.
proc snapshot_masters {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  return $before
}

proc place_and_route_changed {before label what drc} {
  global bottom_layer top_layer build
  set block [ord::get_db_block]
  set changed {}
  set moving [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      dict set moving $name 1
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      dict set moving $name 1
    }
  }
  puts "$label $added cells added, [expr {[llength $changed] - $added}] resized"

  # Only the changed cells move.
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc -verbose 1
  set markers 0
  if {[file exists $drc]} {
    set report [open $drc]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
  }
  puts "ROUTE $markers router markers after the $what repair"
  if {$markers} {
    error "detailed routing after the $what repair left $markers markers, listed in $drc"
  }
}

set block [ord::get_db_block]
# Paths from the ports in coupling_hold_ports keep coupling_hold_port_margin
# of hold in hand here, every other path hold_margin: their capturing clock
# pins take the difference as added hold uncertainty for the repair.
proc hold_port_endpoints {} {
  set clocks {}
  foreach endpoint [get_fanout -from [get_ports $::coupling_hold_ports] -endpoints_only] {
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set clocks [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $clocks]
}

# TRUNK BALANCE
# The trunk's four paths are mirror images as placed, but the router can take
# one branch round a blockage: in run r26 the root net ran 35 um longer on its
# west half, and the west partitions' clocks came 10 ps late at SS. The
# leaves take the sizes that bring the four partitions' registers closest
# together at the worse of SS and FF. The registers'
# arrival is the pin's plus the insertion that the partition's timing view
# gives at the pin's slew, since a smaller leaf also slows the slew into the
# partition's own tree: balanced on the pins at SS alone, the partitions'
# registers in run r26 still spread 5.1 ps at FF, and the link split kept
# 0.5 ps of hold. The resized leaves are placed and routed again.
proc trunk_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::block_masters} {
        lappend leaves [$inst getName] [[$iterm getInst] getName]/$::block_clock_pin
      }
    }
  }
  if {[llength $leaves] != 8} {
    error "expected four trunk leaves, found [expr {[llength $leaves] / 2}]"
  }
  return $leaves
}

# Mean arrival of a partition's registers at a corner: its clock pin's
# arrival and the view's insertion at the pin's slew.
proc partition_registers {pin scene} {
  set view $::env(BUILD_DIR)/$::partition_master/${::partition_master}_$scene.lib
  expr {[rise_arrival [get_pins $pin] $scene] + [liberty_insertion $view $::block_clock_pin [rise_slew [get_pins $pin] $scene]]}
}

proc report_trunk {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $::build/9_trunk.spef
  read_spef $::build/9_trunk.spef
  set arrivals {}
  foreach {leaf pin} [trunk_leaves] {
    foreach scene {slow fast} {
      dict set arrivals $leaf $scene [partition_registers $pin $scene]
    }
    puts [format "TRUNK %s: %s %s pin %.1f / registers %.1f ps at SS, pin %.1f / registers %.1f ps at FF" \
      $label $pin [[[$::block findInst $leaf] getMaster] getName] \
      [rise_arrival [get_pins $pin] slow] [dict get $arrivals $leaf slow] \
      [rise_arrival [get_pins $pin] fast] [dict get $arrivals $leaf fast]]
  }
  foreach scene {slow fast} {
    set values [lmap leaf [dict keys $arrivals] {dict get $arrivals $leaf $scene}]
    puts [format "TRUNK %s: partition registers spread %.1f ps at %s" $label \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [dict get {slow SS fast FF} $scene]]
  }
  return $arrivals
}

set arrivals [report_trunk "as routed"]

# Each leaf's partition registers at SS and FF for every leaf size, the
# other leaves as they stand; then the sizes whose registers spread least
# at the worse corner, the fewest leaves changed among equals.
set before [snapshot_masters]
set options {}
foreach {leaf pin} [trunk_leaves] {
  set original [dict get $before $leaf]
  foreach master $trunk_balance_buffers {
    replace_cell [get_cells $leaf] $master
    dict set options $leaf $master [list [partition_registers $pin slow] [partition_registers $pin fast]]
  }
  replace_cell [get_cells $leaf] $original
}
set leaves [dict keys $options]
set best ""
proc balance_search {index chosen} {
  global leaves options before best best_spread best_changes
  if {$index == [llength $leaves]} {
    set spread 0.0
    foreach corner {0 1} {
      set times [lmap leaf $leaves {lindex [dict get $options $leaf [dict get $chosen $leaf]] $corner}]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    set changes 0
    foreach leaf $leaves {
      if {[dict get $chosen $leaf] ne [dict get $before $leaf]} {
        incr changes
      }
    }
    if {$best eq "" || $spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && $changes < $best_changes)} {
      set best $chosen
      set best_spread $spread
      set best_changes $changes
    }
    return
  }
  set leaf [lindex $leaves $index]
  foreach master [dict keys [dict get $options $leaf]] {
    balance_search [expr {$index + 1}] [dict replace $chosen $leaf $master]
  }
}
balance_search 0 {}
puts [format "TRUNK chosen: partition registers within %.1f ps at the worse corner" $best_spread]
set resized 0
dict for {leaf master} $best {
  if {$master ne [dict get $before $leaf]} {
    replace_cell [get_cells $leaf] $master
    incr resized
  }
}
if {$resized} {
  place_and_route_changed $before TRUNK "trunk balance" $build/9_trunk_drc.rpt
  report_trunk "balanced"
}

# ADVANCE AFTER ROUTING
# The padding was chosen on global routes with a steady offset per corner
# against extraction, but that offset moves with the routes: on the top of
# run r26 the partitions' registers came 13 to 19 ps after the top's mean at
# every corner where the estimate had them 4 ps early at SS, and the port
# budget repair then added 406 hold cells on the partitions' inputs (107 on
# release 1.3's layout, whose partitions came 3 to 6 ps late at SS). The
# routed extraction read the lateness within 1.5 ps of sign-off's at SS and
# FF. So the error is taken again on the routed extraction, and the padding
# count that leaves the smallest error at the worse corner is built: pads
# are added or taken out at the load end of the chain, each worth the
# delay that one padding buffer of the chain gives as routed.
proc routed_lead_error {} {
  set errors {}
  foreach scene $::corners {
    set registers [mean_clock_arrival $::lead_clock $scene]
    set arrivals {}
    set slews {}
    foreach iterm $::partition_clock_pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [rise_arrival $pin $scene]
      lappend slews [rise_slew $pin $scene]
    }
    set arrival [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set insertion [liberty_insertion $::env(BUILD_DIR)/$::partition_master/${::partition_master}_$scene.lib \
      [[[lindex $::partition_clock_pins 0] getMTerm] getName] [tcl::mathfunc::max {*}$slews]]
    dict set errors $scene [expr {$registers - $arrival - $insertion}]
    puts [format "ADVANCE routed %s: registers %.1f ps, partition pins %.1f ps, insertion %.1f ps, error %.1f ps" \
      $scene $registers $arrival $insertion [dict get $errors $scene]]
  }
  return $errors
}

# Delay of one padding buffer with its wire, as routed, from the buffers of
# a chain that drive another buffer of it.
proc routed_pad_delay {scene} {
  set delays {}
  foreach name {trunk_pad register_pad} {
    for {set i 1} {[$::block findInst clkbuf_${name}_$i] ne "NULL"} {incr i} {
      set previous clkbuf_${name}_[expr {$i - 1}]
      lappend delays [expr {[rise_arrival [get_pins clkbuf_${name}_$i/A] $scene] - [rise_arrival [get_pins $previous/A] $scene]}]
    }
  }
  if {![llength $delays]} {
    error "no padding chain of two buffers or more to time the padding by"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Adds or takes out pads at the load end of a chain (trunk_pad: the trunk's
# root, register_pad: the register tree's root), and returns the nets whose
# wires must be routed again.
proc change_chain {name load count} {
  set current 0
  while {[$::block findInst clkbuf_${name}_$current] ne "NULL"} {
    incr current
  }
  set rerouted {}
  lassign [lrange [$load getAvgXY] 1 2] x y
  while {$current < $count} {
    set feed [$load getNet]
    set inst [trunk_buffer clkbuf_${name}_$current $::trunk_pad_buffer \
      [expr {double($x) / $::dbu - $::trunk_pad_pitch}] [expr {double($y) / $::dbu}]]
    [$inst findITerm A] connect $feed
    set net [trunk_net clknet_${name}_$current]
    $load disconnect
    $load connect $net
    [$inst findITerm Y] connect $net
    lappend rerouted $feed $net
    incr current
  }
  while {$current > $count} {
    incr current -1
    set inst [$::block findInst clkbuf_${name}_$current]
    set feed [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $load connect $feed
    lappend rerouted $feed
  }
  return $rerouted
}

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
write_spef $build/9_trunk.spef
read_spef $build/9_trunk.spef
find_trunk
set errors [routed_lead_error]
set pad_delays {}
foreach scene $corners {
  dict set pad_delays $scene [routed_pad_delay $scene]
}
set best 0
set best_worst ""
for {set step -$lead_retune_range} {$step <= $lead_retune_range} {incr step} {
  set worst 0.0
  set line [format "ADVANCE routed pads %d:" [expr {$pad_count + $step}]]
  foreach scene $corners {
    set error [expr {[dict get $errors $scene] - $step * [dict get $pad_delays $scene]}]
    append line [format " %s error %.1f ps" $scene $error]
    set worst [expr {max($worst, abs($error))}]
  }
  puts $line
  if {$best_worst eq "" || $worst < $best_worst - 1e-6} {
    set best $step
    set best_worst $worst
  }
}
puts [format "ADVANCE routed: padding %d ps at SS, %d ps at FF a buffer; chosen pads %d, worst error %.1f ps" \
  [expr {round([dict get $pad_delays slow])}] [expr {round([dict get $pad_delays fast])}] [expr {$pad_count + $best}] $best_worst]
if {$best} {
  set before [snapshot_masters]
  global_route -start_incremental
  set count [expr {$pad_count + $best}]
  set rerouted [concat [change_chain trunk_pad $trunk_root [expr {max($count, 0)}]] \
    [change_chain register_pad $register_root [expr {max(-$count, 0)}]]]
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  place_and_route_changed $before ADVANCE "advance" $build/9_advance_drc.rpt
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $build/9_trunk.spef
  read_spef $build/9_trunk.spef
  find_trunk
  routed_lead_error
}

lassign [bound_slack "before repair"] setup hold
if {$setup < $coupling_setup_margin || $hold < $hold_margin || [llength $coupling_hold_ports]} {
  set before [snapshot_masters]
  global_route -start_incremental
  repair_electrical
  repair_bound_setup $coupling_setup_margin -skip_cell_moves
  set port_clocks [hold_port_endpoints]
  if {[llength $port_clocks]} {
    set_clock_uncertainty -hold [expr {[session_hold_uncertainty] + $coupling_hold_port_margin - $hold_margin}] $port_clocks
  }
  puts "COUPLING [llength $port_clocks] registers behind [llength [get_ports $coupling_hold_ports]] ports keep $coupling_hold_port_margin ps of hold"
  repair_hold -hold_margin $hold_margin -skip_cell_moves
  place_and_route_changed $before COUPLING coupling $build/9_coupling_drc.rpt
  if {[llength $port_clocks]} {
    unset_clock_uncertainty -hold $port_clocks
  }
  bound_slack "after repair"
}

# PORT BUDGET REPAIR (flow/sarangi_top/port_budget_repair.tcl)
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
write_spef $build/9_coupling.spef
read_spef $build/9_coupling.spef
set held [set_budget_arcs]
if {[budget_shortfall $held "before repair"]} {
  set before [snapshot_masters]
  global_route -start_incremental
  # The setup step is timed as the delay bound reads it, so that it gives no
  # bound slack away: on the plain extraction it sized 13 cells down and
  # swapped 9 thresholds on paths that it read with room, and the path from
  # scan_in[11] into u_part1 came to -23.2 ps under the bound at sign-off
  # (+22.6 ps after the coupling repair on the flow's extraction, run r27's
  # first layout).
  read_bound_parasitics $build/9_coupling.spef
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  read_spef $build/9_coupling.spef
  insert_budget_hold_cells $held
  place_and_route_changed $before "BUDGET REPAIR" "port budget" $build/9_budget_drc.rpt
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $build/9_coupling.spef
  read_spef $build/9_coupling.spef
  budget_shortfall $held "after repair"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_checkpoint 9_detailed_route
