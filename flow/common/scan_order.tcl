# Reorders every scan chain now that the clock tree stands. Stitching by
# location leaves a chain free to step from one clock gate's branch to another,
# and where the capturing flop's clock arrives late, its scan input misses hold
# at FF. Each chain keeps its flops, ports and end flops; the order is rebuilt
# by a greedy walk that prefers near flops whose clock does not arrive later.

set block [ord::get_db_block]
set hold_scene [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]

# CHAINS
# A chain is read from its scan input port, through buffers and inverters
# (the clock inverters too, which setup repair may size a data inverter to),
# from each flop's scan input to the next.
proc next_scan_stop {net} {
  set stops {}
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
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend stops $iterm
    } elseif {[regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_scan_stop [$output getNet]]
        }
      }
    }
  }
  return $stops
}

set chain_domains {}
foreach {domain count} $scan_domains {
  lappend chain_domains {*}[lrepeat $count $domain]
}
set chain_count [llength $chain_domains]
set chains {}
for {set port $scan_first_port} {$port < $scan_first_port + $chain_count} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    error "port scan_in\[$port\] is missing"
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set stops [next_scan_stop $net]
    if {[llength $stops] != 1} {
      error "chain $port forks or breaks after [llength $flops] flops"
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$port\]"} {
        error "chain $port ends on [$stop getName]"
      }
      break
    }
    if {![llength $flops]} {
      set head [$stop getNet]
    }
    lappend flops [$stop getInst]
    set net [[[$stop getInst] findITerm QN] getNet]
  }
  lappend chains [dict create port $port flops $flops head $head]
}

# CLOCK SHARE
# The clock share of a step from launch to capture is the capture's late
# arrival over the launch's early arrival, less the pessimism of their common
# branch, at the hold corner. A step within one leaf shares almost nothing.
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::hold_scene [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [list $early $late]
}

proc plain_name {inst term} {
  return [string map {\\ ""} "[$inst getName]/$term"]
}

proc clock_branch {net} {
  if {[dict exists $::branches $net]} {
    return [dict get $::branches $net]
  }
  set times {0.0 0.0}
  set above {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set times [pin_arrival [plain_name $driver [[$iterm getMTerm] getName]]]
    foreach term {A CLK} {
      set input [$driver findITerm $term]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set above [dict get [clock_branch [$input getNet]] path]
      }
    }
  }
  set branch [dict create times $times path [linsert $above 0 $net]]
  dict set ::branches $net $branch
  return $branch
}
set branches {}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::leaves $net]} {
    dict set ::leaves $net [pin_arrival [plain_name $inst CLK]]
    clock_branch $net
  }
  return $net
}
set leaves {}

proc clock_share {launch capture} {
  set launch_leaf [leaf_of $launch]
  set capture_leaf [leaf_of $capture]
  lassign [dict get $::leaves $launch_leaf] launch_early launch_late
  lassign [dict get $::leaves $capture_leaf] capture_early capture_late
  if {$launch_leaf eq $capture_leaf} {
    return [expr {$capture_late - $launch_early - min($capture_late - $capture_early, $launch_late - $launch_early)}]
  }
  set launch_path [dict get $::branches $launch_leaf path]
  set credit 0.0
  foreach net [dict get $::branches $capture_leaf path] {
    if {$net in $launch_path} {
      lassign [dict get $::branches $net times] early late
      set credit [expr {$late - $early}]
      break
    }
  }
  return [expr {$capture_late - $launch_early - $credit}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set dbu [$block getDbUnitsPerMicron]

# WALK
# The first and last flops stay, so the chain keeps its ports and its tail,
# which the stitch kept off a synchronizer's first stage, and the scan_out
# budget still holds. From the first flop, each step takes, among the next
# unvisited flops of the old order, the one of least cost: distance in um,
# a weight for each ps of clock share, and a small weight for skipping ahead.
# A flop passed over for a whole window is taken next, so the chain keeps its
# shape.
proc scan_walk {flops} {
  set remaining [lrange $flops 1 end-1]
  set current [lindex $flops 0]
  set order [list $current]
  set waited 0
  while {[llength $remaining]} {
    set pick 0
    if {$waited < $::scan_order_window} {
      lassign [center $current] x y
      set best ""
      set rank 0
      foreach candidate [lrange $remaining 0 [expr {$::scan_order_window - 1}]] {
        lassign [center $candidate] next_x next_y
        set cost [expr {abs($next_x - $x) + abs($next_y - $y) \
          + $::scan_order_share_weight * max(0.0, [clock_share $current $candidate]) \
          + $::scan_order_skip_weight * $rank}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set pick $rank
        }
        incr rank
      }
    }
    set current [lindex $remaining $pick]
    set remaining [lreplace $remaining $pick $pick]
    lappend order $current
    set waited [expr {$pick == 0 ? 0 : $waited + 1}]
  }
  return [linsert $order end [lindex $flops end]]
}

proc chain_figures {order} {
  set wire 0.0
  set late 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [center [lindex $order $index-1]] x0 y0
    lassign [center [lindex $order $index]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[clock_share [lindex $order $index-1] [lindex $order $index]] > $::scan_order_late_share} {
      incr late
    }
  }
  return [list $wire $late]
}

# RESTITCH
# Each scan input moves to the QN net of its new predecessor. Buffers that
# fed only scan inputs go, and so do those that fed only them.
set removed_buffers 0
set report [open $build/scan_chains.txt w]
foreach chain $chains {
  set port [dict get $chain port]
  set flops [dict get $chain flops]
  set order [scan_walk $flops]

  lassign [chain_figures $flops] old_wire old_late
  lassign [chain_figures $order] new_wire new_late

  set loose {}
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(CK)?(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loose [[$iterm getInst] getName]
      }
    }
  }
  set previous [dict get $chain head]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  while {[llength $loose]} {
    set inst [$block findInst [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach upstream [[$iterm getNet] getITerms] {
          if {[$upstream isOutputSignal] && [regexp {^(CK)?(BUF|INV)} [[[$upstream getInst] getMaster] getName]]} {
            lappend loose [[$upstream getInst] getName]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }

  foreach flop $order {
    puts $report "$port [lindex $chain_domains [expr {$port - $scan_first_port}]] [$flop getName]"
  }
  puts [format "SCAN chain %d reordered: %d flops, scan wire %.0f to %.0f um, steps with a clock share over %.0f ps %d to %d" \
    $port [llength $order] $old_wire $new_wire $scan_order_late_share $old_late $new_late]
}
close $report
puts "SCAN $removed_buffers buffers removed that fed only scan inputs"
