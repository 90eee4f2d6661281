source flow/common/setup.tcl
source flow/sarangi_top/clock_lead.tcl
source flow/sarangi_top/port_budget_repair.tcl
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
# west half, and the west partitions' clocks came 10 ps late at SS. Each early
# leaf is sized down to the size that brings its pin closest to the latest
# one, and the resized leaves are placed and routed again.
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

proc report_trunk {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $::build/9_trunk.spef
  read_spef $::build/9_trunk.spef
  set arrivals {}
  foreach {leaf pin} [trunk_leaves] {
    set slow [rise_arrival [get_pins $pin] slow]
    set fast [rise_arrival [get_pins $pin] fast]
    dict set arrivals $leaf $slow
    puts [format "TRUNK %s: %s %s %.1f ps at SS, %.1f ps at FF" $label $pin \
      [[[$::block findInst $leaf] getMaster] getName] $slow $fast]
  }
  set values [dict values $arrivals]
  puts [format "TRUNK %s: pin skew %.1f ps at SS" $label \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $arrivals
}

set arrivals [report_trunk "as routed"]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set before [snapshot_masters]
set resized 0
foreach {leaf pin} [trunk_leaves] {
  set gap [expr {$target - [dict get $arrivals $leaf]}]
  if {$gap < $trunk_balance_tolerance} continue
  set inst [$block findInst $leaf]
  set best [[$inst getMaster] getName]
  set best_gap $gap
  foreach master [lrange $trunk_balance_buffers [expr {[lsearch $trunk_balance_buffers $best] + 1}] end] {
    replace_cell [get_cells $leaf] $master
    set trial [expr {abs($target - [rise_arrival [get_pins $pin] slow])}]
    if {$trial < $best_gap} {
      set best $master
      set best_gap $trial
    }
  }
  replace_cell [get_cells $leaf] $best
  if {$best ne [dict get $before $leaf]} {
    incr resized
  }
}
if {$resized} {
  place_and_route_changed $before TRUNK "trunk balance" $build/9_trunk_drc.rpt
  report_trunk "balanced"
}

lassign [bound_slack "before repair"] setup hold
if {$setup < $coupling_setup_margin || $hold < $hold_margin || [llength $coupling_hold_ports]} {
  set before [snapshot_masters]
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $coupling_setup_margin -skip_cell_moves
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
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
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
