source flow/common/setup.tcl

read_verilog $build/synth.v
link_design $level
read_sdc $build/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# DIE
# Partitions stand in one row above the south strip. Their pitch is kept on
# the common track grid, so that every copy's pins meet the top's tracks.
lassign [size_of $partition_master] part_width part_height
lassign [size_of $context_sram] context_width context_height
lassign [size_of $seed_sram] seed_width seed_height
set row_height 0.27
set site_width 0.054
foreach {name width column} [list $context_sram $context_width $west_column_width $seed_sram $seed_width $east_column_width] {
  if {$width + [lindex $macro_halo 0] > $column} {
    error "$name does not fit a column of $column um"
  }
}

set part_pitch [snap_down [expr {$part_width + $channel_width}] $block_grid]
set part_x [snap_up [expr {$core_margin + $west_column_width}] $block_grid]
set part_y [snap_up [expr {$core_margin + $strip_height}] $block_grid]
set part_count [llength [get_cells -filter "ref_name == $partition_master"]]
set east_x [expr {$part_x + ($part_count - 1) * $part_pitch + $part_width}]
set core_ux [expr {$core_margin + [snap_up [expr {$east_x + $east_column_width - $core_margin}] $site_width]}]
set core_uy [expr {$core_margin + [snap_up [expr {$part_y + $part_height - $core_margin}] $row_height]}]
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]

puts [format "FLOORPLAN partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $part_width $part_height $part_pitch [expr {$part_pitch - $part_width}]]
puts [format "FLOORPLAN die %.3f x %.3f um, ratio %.2f, strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$part_y - $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
set index 0
set parts [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]
foreach part [lsort -dictionary $parts] {
  set x [expr {$part_x + $index * $part_pitch}]
  place_macro -macro_name $part -location [list $x $part_y] -orientation R0 -exact
  [$block findInst $part] setPlacementStatus FIRM
  incr index
}

# Soft blockages keep logic out of the channels and leave room for repeaters.
for {set index 1} {$index < $part_count} {incr index} {
  set x [expr {$part_x + $index * $part_pitch}]
  create_blockage -soft -region [list [expr {$x - $part_pitch + $part_width}] $part_y $x [expr {$part_y + $part_height}]]
}

# SRAM COLUMNS
# The context SRAM is mirrored so that its pins face the sequencer. The seed
# SRAMs keep R0, which turns their pins west toward the shared units.
set context [get_full_name [get_cells -filter "ref_name == $context_sram"]]
place_macro -macro_name $context -location [list $core_margin $part_y] -orientation MY
[$block findInst $context] setPlacementStatus FIRM

set y $part_y
set seeds [lmap cell [get_cells -filter "ref_name == $seed_sram"] {get_full_name $cell}]
foreach seed [lsort -dictionary $seeds] {
  place_macro -macro_name $seed -location [list [expr {$core_ux - $seed_width}] $y] -orientation R0
  [$block findInst $seed] setPlacementStatus FIRM
  set y [snap_up [expr {$y + $seed_height}] $row_height]
}

# WEST COLUMN REGION
# The sequencer and the AHB slave stay in the west column by the AHB pins.
# Flat synthesis names only the registers, so the region also takes the logic
# that feeds these registers and nothing else. The shared units get no region,
# because holding them in the strip's east end raised the congestion estimate
# of global placement about threefold for no gain in slack.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc feeds_only {inst members} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc add_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [matches_any [$inst getName] $patterns]} {
      dict set members [$inst getName] $inst
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [dict exists $members [$source getName]]
            || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
          continue
        }
        if {[feeds_only $source $members]} {
          dict set members [$source getName] $source
          lappend pending $source
        }
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  foreach inst [dict values $members] {
    $region addInst $inst
  }
  puts "FLOORPLAN region $name holds [dict size $members] cells"
}

set west_edge [expr {$part_x - [lindex $partition_halo 0]}]
add_region west_column [list [list $core_margin $core_margin $west_edge $core_uy]] $west_column_cells

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
# West to east: AHB, interrupt, ingress, clocks and resets at the middle,
# egress, scan. The AHB group sits under the slave's column and the scan
# group under the seed column. Within each group the pins keep the fabric's
# order and are spread evenly. The clock pins stand 1.5 um apart with
# `core_clk` at the middle, over the root of the trunk.
set middle [expr {$die_width / 2}]
set ahb_end [expr {$part_x + $part_width / 2}]
set scan_start [expr {$east_x - $part_width / 2}]
set clock_start [expr {$middle - 1.5 * $clock_pin_pitch}]
set clock_end [expr {$middle + 2.5 * $clock_pin_pitch}]
set groups [list \
  $ahb_ports     $core_margin [expr {$ahb_end - 2}] \
  $irq_ports     [expr {$ahb_end - 2}] $ahb_end \
  $ingress_ports $ahb_end $clock_start \
  $clock_ports   $clock_start $clock_end \
  $egress_ports  $clock_end $scan_start \
  $scan_ports    $scan_start $core_ux]
set placed {}
foreach {ports start end} $groups {
  set step [expr {($end - $start) / [llength $ports]}]
  puts [format "FLOORPLAN pins %s to %s from %.3f to %.3f um" [lindex $ports 0] [lindex $ports end] $start $end]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pin order names $port, which the design does not have"
    }
    place_pin -pin_name $port -layer $pin_layer_vertical \
      -location [list [expr {$start + ($index + 0.5) * $step}] 0] -force_to_die_boundary
    dict set placed $port 1
    incr index
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports are missing from the pin order: [lrange $missing 0 9]"
}

report_design_area
save_checkpoint 1_floorplan
