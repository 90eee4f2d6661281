# CLOCK ARRIVALS
proc rise_arrival {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc rise_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $late
}

# PARTITION INSERTION
# The routed partition's timing view gives the delay from its clock pin to its
# registers as the two clock-tree-path arcs of the pin. Their mean, at the
# slew that the trunk gives the pin, is the insertion that the trunk must run ahead of
# the top's registers by.
proc liberty_insertion {path pin slew} {
  set text [read [set channel [open $path]]][close $channel]
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$path has no pin $pin"
  }
  set total 0.0
  set count 0
  foreach {- kind template values} [regexp -all -inline -start $start \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text] {
    set slews [dict get $templates $template]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set low [lindex $slews [expr {$i - 1}]]
        set fraction [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $delays [expr {$i - 1}]] + $fraction * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $delay}]
    incr count
    if {$count == 2} {
      break
    }
  }
  if {$count != 2} {
    error "$path: no clock-tree-path arcs on pin $pin"
  }
  return [expr {$total / 2}]
}

# TRUNK CELLS
proc trunk_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setOrigin [expr {round($x * $::dbu - $width / 2)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trunk nets take the rule that the tree builder gives its root net.
proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $::trunk_rule
  return $net
}

# PADDING
# Padding buffers of the partition's own leaf type, at the trunk's root or at
# the register tree's root, bring the trunk's advance over the top's registers to
# the partition's insertion.
proc pad_chain {name count load} {
  lassign [lrange [$load getAvgXY] 1 2] x y
  set previous $::port_net
  for {set i 0} {$i < $count} {incr i} {
    set inst [trunk_buffer clkbuf_${name}_$i $::trunk_pad_buffer \
      [expr {double($x) / $::dbu - $::trunk_pad_pitch * ($count - $i)}] [expr {double($y) / $::dbu}]]
    [$inst findITerm A] connect $previous
    set previous [trunk_net clknet_${name}_$i]
    [$inst findITerm Y] connect $previous
  }
  $load disconnect
  $load connect $previous
}

proc remove_pads {name load} {
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$::block getNets] {
    if {[string match clknet_${name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  $load disconnect
  $load connect $::port_net
}

# A positive count pads the trunk, a negative one the register tree.
proc set_pads {count} {
  remove_pads trunk_pad $::trunk_root
  remove_pads register_pad $::register_root
  pad_chain trunk_pad [expr {max($count, 0)}] $::trunk_root
  pad_chain register_pad [expr {max(-$count, 0)}] $::register_root
  set ::pad_count $count
}

# ADVANCE ERROR
# The top's registers' mean arrival less the partition pins' arrival and the
# partition's insertion, in ps. Positive means the partitions' registers are
# early. On global routes the error reads low against sign-off's extraction
# by a steady offset per corner, which is added back.
proc lead_error {scene estimate} {
  estimate_parasitics $estimate
  set registers [mean_clock_arrival $::lead_clock $scene]
  set arrivals {}
  set slews {}
  foreach iterm $::partition_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [rise_arrival $pin $scene]
    lappend slews [rise_slew $pin $scene]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set arrival [expr {($earliest + $latest) / 2}]
  set slew [tcl::mathfunc::max {*}$slews]
  set insertion [liberty_insertion $::env(BUILD_DIR)/$::partition_master/${::partition_master}_$scene.lib \
    [[[lindex $::partition_clock_pins 0] getMTerm] getName] $slew]
  set offset [expr {$estimate eq "-global_routing" ? [dict get $::lead_estimate_offset $scene] : 0.0}]
  return [list [expr {$registers - $arrival - $insertion + $offset}] $registers $arrival $insertion [expr {$latest - $earliest}]]
}

# The count that leaves the smallest error at the worse of the corners.
proc choose_pads {counts estimate} {
  set best ""
  foreach count $counts {
    set_pads $count
    set worst 0.0
    set line "ADVANCE pads $count"
    foreach scene $::corners {
      lassign [lead_error $scene $estimate] error registers arrival insertion skew
      append line [format " | %s registers %.1f pins %.1f insertion %.1f error %.1f skew %.1f" \
        $scene $registers $arrival $insertion $error $skew]
      set worst [expr {max($worst, abs($error))}]
    }
    puts $line
    if {$best eq "" || $worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  set_pads $best
  puts [format "ADVANCE chosen pads %d, worst error %.1f ps" $best $best_worst]
}

proc report_lead {estimate} {
  foreach scene $::corners {
    lassign [lead_error $scene $estimate] error registers arrival insertion skew
    puts [format "ADVANCE %s registers %.1f ps, partition pins %.1f ps, insertion %.1f ps, error %.1f ps, pin skew %.1f ps" \
      $scene $registers $arrival $insertion $error $skew]
  }
}

# TRUNK OBJECTS
# Found again by query in each stage that tunes the advance.
proc find_trunk {} {
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::trunk_root [[$::block findInst clkbuf_trunk_root] findITerm A]

  set net [$::trunk_root getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![string match clkbuf_trunk_pad_* [$driver getName]]} {
      error "the trunk root is fed by [$driver getName], not by padding or the clock port"
    }
    set net [[$driver findITerm A] getNet]
  }
  set ::port_net $net
  set ::trunk_rule [$net getNonDefaultRule]
  set port [[lindex [$net getBTerms] 0] getName]

  set ::register_root ""
  set net $::port_net
  while {$::register_root eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isInputSignal] || [string match clkbuf_trunk_* $name]} {
        continue
      }
      if {[string match clkbuf_register_pad_* $name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set ::register_root $iterm
      }
    }
    if {$::register_root eq "" && $next eq ""} {
      error "no register tree root on the clock port $port"
    }
    set net $next
  }

  set ::partition_clock_pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      lappend ::partition_clock_pins [$inst findITerm $::block_clock_pin]
    }
  }
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set ::lead_clock $clock
    }
  }
  set ::pad_count [expr {[llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] clkbuf_trunk_pad_*]] \
    - [llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] clkbuf_register_pad_*]]}]
}
