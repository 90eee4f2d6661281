# NOISE RULE
# The nets that the noise screen of the tree's trial route lists
# (flow/common/7_noise.tcl) take the double-spacing rule that the clock nets
# have, ahead of the first global route. strict_nets finds the nets that
# take the stricter threshold: the trees, through buffers and inverters, of
# the scan enable and reset ports (noise_strict_ports), of the reset
# synchronizers' outputs (reset_sync_cells) and of the nets into the first
# stages of the synchronizers (sync_first_stage_cells).
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc strict_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $::noise_strict_ports {
    foreach bterm [$block getBTerms] {
      if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set reset [matches_any $::reset_sync_cells $name]
    set first [matches_any $::sync_first_stage_cells $name]
    if {!$reset && !$first} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$reset && [$iterm isOutputSignal]} {
        lappend pending $net
      }
      if {$first && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend pending $net
      }
    }
  }
  return [tree_nets $pending]
}

proc tree_nets {pending} {
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc rule_noise_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if {$rule eq "NULL"} {
    error "the tree's non-default rule CTS_NDR_0 is missing"
  }
  set channel [open $::build/7_noise_nets.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set count 0
  foreach name $names {
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the noise screen names $name, which is no net of the built tree"
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "NOISE RULE $count nets take the double-spacing rule from the noise screen"
}
