set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# TARGETS
set utilization_target 54.0
set utilization_tolerance 4.0
set top_layer_target [dict create lane_part M6 sarangi_top M7]
set chain_limit 1200
set channel_limit 12.0
set strip_target 50.0
set die_ratio_target 2.0
set quarter_turns {R90 R270 MXR90 MYR90}

# SPECIFICATION AND SETTINGS
set level $::env(LEVEL)
if {![dict exists $top_layer_target $level]} {
  error "unknown level $level"
}
source flow/$level/settings.tcl
set parts [package_value PARTS]
set part_chains [package_value PART_SCAN_CHAINS]
set top_core_chains [package_value TOP_CORE_CHAINS]
set top_fab_chains [package_value TOP_FAB_CHAINS]

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$::env(CHECK_DB) holds no design $level"
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as the specification counts it.
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "lane_part"} {
  check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.1f um2 core, target %.0f +- %.0f" $utilization [expr {$core_area / $dbu / $dbu}] \
      $utilization_target $utilization_tolerance]
  check utilization_setting [expr {$core_utilization == $utilization_target}] \
    "floorplan sized for $core_utilization%"
} else {
  puts [format "CHECK NOTE utilization: %.1f%% of the core, partitions counted as macros" $utilization]
}

# ROUTING LAYERS
set top_layer [dict get $top_layer_target $level]
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
check routing_layer [expr {$max_layer eq $top_layer}] "top routing layer $max_layer, target $top_layer"
check routing_setting [expr {[lindex [split $signal_layers -] end] eq $top_layer}] "settings route $signal_layers"
set top_routing_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# MACROS
set turned {}
foreach inst $macros {
  if {[$inst getOrient] in $quarter_turns} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
check macro_orientation [expr {[llength $turned] == 0}] "[llength $macros] macros, quarter turns: $turned"

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend overlapping "[[lindex $macros $i] getName] outside the die"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
      lappend overlapping "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
check macro_overlap [expr {[llength $overlapping] == 0}] "overlaps: $overlapping"

proc halo_of {inst} {
  if {$::level eq "lane_part"} {
    return $::sram_halo
  }
  if {[[$inst getMaster] getName] eq $::partition_master} {
    return $::partition_halo
  }
  return $::macro_halo
}

# Keep-outs: no standard cell may stand within a macro's halo.
set intruders {}
foreach inst $macros {
  lassign [halo_of $inst] halo_x halo_y
  if {$halo_x <= 0 || $halo_y <= 0} {
    lappend intruders "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
check macro_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells in halos [lrange $intruders 0 4]"

# PINS
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    error "port [$bterm getName] has no pin shape"
  }
  return $boxes
}

proc on_edge {bterm edge} {
  foreach box [pin_boxes $bterm] {
    switch $edge {
      bottom { set on [expr {[$box yMin] == [$::die yMin]}] }
      left   { set on [expr {[$box xMin] == [$::die xMin]}] }
      right  { set on [expr {[$box xMax] == [$::die xMax]}] }
    }
    if {!$on} {
      return 0
    }
  }
  return 1
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

if {$level eq "lane_part"} {
  set srams [lsearch -all -inline -glob [lmap inst $macros {list [[$inst getMaster] getName] $inst}] "$sram_master *"]
  set srams [lmap entry $srams {lindex $entry 1}]
  set sram_bottom [$die yMax]
  foreach sram $srams {
    set sram_bottom [expr {min($sram_bottom, [[$sram getBBox] yMin])}]
  }
  set misplaced {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    if {[string match west_* $name]} {
      set edge left
    } elseif {[string match east_* $name]} {
      set edge right
    } else {
      set edge bottom
    }
    set below 1
    if {$edge ne "bottom"} {
      foreach box [pin_boxes $bterm] {
        set below [expr {$below && [$box yMax] <= $sram_bottom}]
      }
    }
    if {![on_edge $bterm $edge] || !$below} {
      lappend misplaced "$name off the $edge edge"
    }
  }
  check pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $signal_ports] ports, links west and east below the SRAMs, others south; misplaced: [lrange $misplaced 0 4]"

  # Two columns of two, flush with the west and east core edges at the north,
  # pins toward the lanes.
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set misplaced {}
  set columns [dict create west 0 east 0]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMax] <= $middle} {
      set side west
      set wanted MY
      set flush [expr {[$box xMin] == [$core xMin]}]
    } else {
      set side east
      set wanted R0
      set flush [expr {[$box xMax] == [$core xMax]}]
    }
    dict incr columns $side
    if {[$sram getOrient] ne $wanted || !$flush} {
      lappend misplaced "[$sram getName] [$sram getOrient] at [box_text $box]"
    }
    if {[$box yMin] < ([$core yMax] - 2 * [$box getDY] - round(1.0 * $dbu))} {
      lappend misplaced "[$sram getName] below the north columns"
    }
  }
  check sram_columns [expr {[llength $srams] == 4 && [dict get $columns west] == 2 && [dict get $columns east] == 2 && [llength $misplaced] == 0}] \
    "[llength $srams] SRAMs, west [dict get $columns west] (MY), east [dict get $columns east] (R0); misplaced: $misplaced"
} else {
  # West to east: AHB, interrupt, ingress, clocks and resets, egress, scan,
  # each group in the fabric's pin order.
  set groups [list $ahb_ports $irq_ports $ingress_ports $clock_ports $egress_ports $scan_ports]
  set misplaced {}
  set spans {}
  set grouped 0
  set ordered 1
  set out_of_order {}
  set previous_x ""
  foreach names $groups {
    set low [$die xMax]
    set high [$die xMin]
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend misplaced "no port $name"
        continue
      }
      incr grouped
      if {![on_edge $bterm bottom]} {
        lappend misplaced $name
      }
      set x [[lindex [pin_boxes $bterm] 0] xMin]
      if {$previous_x ne "" && $x <= $previous_x} {
        set ordered 0
        lappend out_of_order $name
      }
      set previous_x $x
      foreach box [pin_boxes $bterm] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    lappend spans [list $low $high]
  }
  check pin_sides [expr {[llength $misplaced] == 0 && $grouped == [llength $signal_ports]}] \
    "$grouped of [llength $signal_ports] ports in the six groups on the south edge; off: [lrange $misplaced 0 4]"
  check pin_order $ordered "group spans west to east [lmap span $spans {format %.1f-%.1f [microns [lindex $span 0]] [microns [lindex $span 1]]}]; out of order: [lrange $out_of_order 0 4]"

  # PARTITION ROW
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  set row_y [[[lindex $partitions 0] getBBox] yMin]
  set problems {}
  set widest 0.0
  set previous ""
  foreach part $partitions {
    if {[$part getOrient] ne "R0" || [[$part getBBox] yMin] != $row_y} {
      lappend problems "[$part getName] [$part getOrient]"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[[$part getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit || $gap <= 0} {
        lappend problems [format "channel %.3f um" $gap]
      }
    }
    set previous $part
  }
  check partition_row [expr {[llength $partitions] == $parts && [llength $problems] == 0}] \
    [format "%d partitions in one row, all R0, widest channel %.3f um, limit %.1f; %s" \
      [llength $partitions] $widest $channel_limit $problems]

  # No macro may stand in the south strip.
  set strip_top [expr {[$core yMin] + round($strip_target * 0.99 * $dbu)}]
  set in_strip {}
  foreach inst $macros {
    if {[[$inst getBBox] yMin] < $strip_top} {
      lappend in_strip [$inst getName]
    }
  }
  check south_strip [expr {[llength $in_strip] == 0}] \
    [format "macros below %.2f um: %s" [microns $strip_top] $in_strip]

  set ratio [expr {double([$die dx]) / [$die dy]}]
  check die_ratio [expr {abs($ratio - $die_ratio_target) <= 0.1 * $die_ratio_target}] \
    [format "die %.3f x %.3f um, ratio %.2f, long edge south" [microns [$die dx]] [microns [$die dy]] $ratio]

  # The context SRAM faces east from the west column, the seed SRAMs west
  # from the east column.
  set misplaced {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $context_sram && ([$inst getOrient] ne "MY" || [$box xMax] > [[[lindex $partitions 0] getBBox] xMin])} {
      lappend misplaced "[$inst getName] [$inst getOrient]"
    }
    if {$master eq $seed_sram && ([$inst getOrient] ne "R0" || [$box xMin] < [[[lindex $partitions end] getBBox] xMax])} {
      lappend misplaced "[$inst getName] [$inst getOrient]"
    }
  }
  check sram_columns [expr {[llength $misplaced] == 0}] "misplaced: $misplaced"
}

# SCAN CHAINS
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follows a scan net through buffers and inverters to the next scan input
# or scan output port.
proc next_scan_stop {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|SDF)} $master] && ![matches_any [$inst getName] $reset_sync_cells]} {
    lappend plain_flops [$inst getName]
  }
}
check scan_replaced [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] other flops outside the reset synchronizers [lrange $plain_flops 0 4]"

if {$level eq "lane_part"} {
  set expected [dict create clk $part_chains]
  set first_port 0
} else {
  set expected [dict create core_clk $top_core_chains fab_clk $top_fab_chains]
  set first_port [expr {$parts * $part_chains}]
}
set chain_count [tcl::mathop::+ {*}[dict values $expected]]

set chained {}
set found [dict create]
set problems {}
for {set port $first_port} {$port < $first_port + $chain_count} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    lappend problems "scan_in\[$port\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set stops [next_scan_stop $net]
    if {[llength $stops] != 1} {
      lappend problems "chain $port forks or breaks after $length flops ([llength $stops] next stops [lmap stop $stops {expr {[string match *dbBTerm* $stop] ? [$stop getName] : [[$stop getInst] getName]}}])"
      break
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$port\]"} {
        lappend problems "chain $port ends on [$stop getName]"
      }
      break
    }
    set inst [$stop getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] stands in two chains"
      break
    }
    dict set chained [$inst getName] $port
    dict set domains [clock_root [$inst findITerm CLK]] 1
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set domain [dict keys $domains]
  if {[llength $domain] != 1} {
    lappend problems "chain $port mixes clock domains $domain"
  } else {
    dict lappend found $domain $port
  }
  if {$length >= $chain_limit || $length == 0} {
    lappend problems "chain $port has $length flops"
  }
  if {[matches_any $last $sync_first_stage_cells]} {
    lappend problems "chain $port ends on synchronizer stage $last"
  }
  puts "CHECK NOTE chain $port: $length flops, domain $domain"
}
dict for {domain count} $expected {
  set have [expr {[dict exists $found $domain] ? [llength [dict get $found $domain]] : 0}]
  if {$have != $count} {
    lappend problems "$domain has $have chains, expected $count"
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained != 0} {
  lappend problems "$unchained scan flops in no chain"
}
check scan_chains [expr {[llength $problems] == 0}] \
  "$chain_count chains, [dict size $chained] flops, limit $chain_limit; [lrange $problems 0 5]"

# Every scan enable pin must hang on the scan_en port through buffers and
# inverter pairs alone, which repair may insert.
set enable_net [[$block findBTerm scan_en] getNet]
set reached {}
set inverted 0
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops [$inst getName]]} {
      if {$polarity} {
        incr inverted
      } else {
        dict set reached [$inst getName] 1
      }
    } elseif {[string match BUF* $master]} {
      lappend pending [list [[$inst getFirstOutput] getNet] $polarity]
    } elseif {[string match INV* $master]} {
      lappend pending [list [[$inst getFirstOutput] getNet] [expr {!$polarity}]]
    }
  }
}
check scan_enable [expr {[dict size $reached] == [dict size $scan_flops]}] \
  "[dict size $reached] of [dict size $scan_flops] scan enables on scan_en, $inverted inverted"

puts "CHECK RESULT $level: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
