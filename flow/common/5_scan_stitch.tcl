source flow/common/setup.tcl
open_checkpoint 4_global_place

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through
# buffers, inverters and clock gates.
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
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend flops $root $inst
}

# CHAIN ORDER
# Each chain takes a vertical band of equal flop count, runs north up its west
# half and back south down its east half, so that both ends lie near the
# scan ports on the south edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc band_order {insts} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set half [expr {[llength $sorted] / 2}]
  set north [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

set chains {}
foreach {domain count} $scan_domains {
  if {![dict exists $flops $domain]} {
    error "clock domain $domain has no scan flops"
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {list $inst {*}[center $inst]}]]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [band_order [lmap entry [lrange $members $first $last] {lindex $entry 0}]]

    # A synchronizer's first stage must not drive the scan output.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![matches_any [[lindex $order $index] getName] $sync_first_stage_cells]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain of $domain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail

    # An overlong chain is stitched all the same and left to the floorplan check.
    if {[llength $order] >= $scan_chain_limit} {
      puts "SCAN warning: chain $chain of $domain has [llength $order] flops, limit $scan_chain_limit"
    }
    lappend chains [list $domain $order]
  }
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The netlist ties scan outputs low. Their tie cells and buffers are removed
# once the port is moved to the chain.
proc release_port {block bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

set scan_enable [port_net $block scan_en]
set port [expr {$scan_first_port}]
set report [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net $block "scan_in\[$port\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $block $inst]
    puts $report "$port $domain [$inst getName]"
  }
  set bterm [$block findBTerm "scan_out\[$port\]"]
  if {$bterm eq "NULL"} {
    error "port scan_out\[$port\] is missing"
  }
  release_port $block $bterm
  $bterm connect $previous
  puts "SCAN chain $port domain $domain length [llength $order]"
  incr port
}
close $report

save_checkpoint 5_scan_stitch
