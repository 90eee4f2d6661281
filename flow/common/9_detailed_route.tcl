source flow/common/setup.tcl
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

set block [ord::get_db_block]
# A level may keep more hold in hand here (coupling_hold_margin), where the
# flow's extraction reads less coupling than sign-off's.
set bound_hold_margin [expr {[info exists coupling_hold_margin] ? $coupling_hold_margin : $hold_margin}]
lassign [bound_slack "before repair"] setup hold
if {$setup < $setup_margin || $hold < $bound_hold_margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_hold -hold_margin $bound_hold_margin -skip_cell_moves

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
  puts "COUPLING $added cells added, [expr {[llength $changed] - $added}] resized"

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
    -output_drc $build/9_coupling_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build/9_coupling_drc.rpt]} {
    set report [open $build/9_coupling_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
  }
  puts "ROUTE $markers router markers after the coupling repair"
  if {$markers} {
    error "detailed routing after the coupling repair left $markers markers, listed in $build/9_coupling_drc.rpt"
  }
  bound_slack "after repair"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_checkpoint 9_detailed_route
