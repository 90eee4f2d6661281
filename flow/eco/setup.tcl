# ECO SETUP
# The frozen flow's setup (libraries, corners, settings of the level), with the
# ECO's build folder as $build (BUILD_DIR=build/eco). Every ECO stage works on
# a routed database, so the clock tree is built and clocks are propagated.

source flow/common/setup.tcl

proc open_eco_database {path} {
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::build/synth.sdc
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_eco_checkpoint {stage} {
  open_eco_database $::build/$stage.odb
}

# Parasitics of the routed metal, with the frozen flow's extraction rules,
# handed to the timer (extraction alone leaves the timer as it was).
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# The delay bound under crosstalk, read as the frozen flow's coupling repair
# reads it (9_detailed_route): every coupling kept however small, doubled for
# setup at SS and removed for hold at FF, the other sides as extracted.
proc extract_bound {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $spef
  read_spef -corner slow -max -coupling_reduction_factor 2 $spef
  read_spef -corner slow -min $spef
  read_spef -corner fast -min -coupling_reduction_factor 0 $spef
  read_spef -corner fast -max $spef
}

# ROOM FOR NEW CELLS
# Fillers give way in a window around each of the given cells (placed near
# where they should go), widened until the windows hold twice the cells' area
# of room, counting fill. Returns the number of fillers removed.
proc make_room {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend spacers $inst
    }
  }
  set margin $dbu
  while 1 {
    set windows {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]]
    }
    set fillers {}
    set room 0.0
    foreach inst $spacers {
      set box [$inst getBBox]
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lappend fillers $inst
          set room [expr {$room + double([$box getDX]) * [$box getDY]}]
          break
        }
      }
    }
    if {$room >= 2 * $area || $margin > 20 * $dbu} {
      break
    }
    set margin [expr {$margin * 2}]
  }
  puts [format "ECO %d new cells of %.2f um2; %d fillers of %.2f um2 give way within %.2f um" [llength $insts] \
    [expr {$area / $dbu / $dbu}] [llength $fillers] [expr {$room / $dbu / $dbu}] [expr {double($margin) / $dbu}]]
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  return [llength $fillers]
}

# LEGALIZATION
# Only the given cells move: every other cell is locked while the placer runs,
# and gets its own status back afterwards.
proc legalize {insts} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $insts {
    dict set free $inst 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst]} {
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
}
