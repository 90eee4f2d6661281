source flow/common/setup.tcl
set stage $::env(HOLD_STAGE)
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set margin $hold_margin

proc fail {message} {
  puts "HOLD ERROR $message"
  exit 2
}

# DATABASE AND MODE
# The functional constraints are those the flow repairs against. Shift mode
# takes the level's own shift constraints in their place.
set database $build/$stage.odb
if {![file readable $database]} {
  fail "missing $database"
}
set sdc [dict get [dict create func $build/synth.sdc shift constraints/${level}_shift.sdc] $mode]
if {![file readable $sdc]} {
  fail "missing $sdc"
}
read_db $database
set ::clock_tree_built [expr {[scan $stage %d] >= 7 || $stage eq "final"}]
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# A trial constraint file, read last, shows what a change of budgets would save.
if {[info exists ::env(HOLD_EXTRA_SDC)] && $::env(HOLD_EXTRA_SDC) ne ""} {
  if {![file readable $::env(HOLD_EXTRA_SDC)]} {
    fail "missing $::env(HOLD_EXTRA_SDC)"
  }
  read_sdc $::env(HOLD_EXTRA_SDC)
  puts "HOLD trial constraints $::env(HOLD_EXTRA_SDC)"
}

# ENDPOINT CLASSES
proc pin_class {inst_name pin_name} {
  if {$inst_name eq ""} {
    if {[string match scan_out* $pin_name]} {
      return scan_port
    }
    return output_port
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $::macro_masters} {
    return sram
  }
  if {$name in $::block_masters} {
    if {[string match scan_in* $pin_name]} {
      return partition_scan
    }
    return partition_pin
  }
  if {[string match SDFH* $name]} {
    set pins {SI scan_si D flop_d SE scan_se}
    return [expr {[dict exists $pins $pin_name] ? [dict get $pins $pin_name] : "other"}]
  }
  if {[string match DFF* $name]} {
    return flop_d
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  return other
}

proc value_or_zero {table key {default 0.0}} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc split_pin {full} {
  set slash [string last / $full]
  if {$slash < 0} {
    return [list "" $full]
  }
  return [list [string range $full 0 $slash-1] [string range $full $slash+1 end]]
}

# CLOCK LEAVES
# A flop's leaf is the net on its clock pin, its gate the clock gate above it.
proc clock_leaf {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc clock_gate_of {net_name} {
  if {[dict exists $::gate_cache $net_name]} {
    return [dict get $::gate_cache $net_name]
  }
  set net [$::block findNet $net_name]
  set gate ungated
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        set net "NULL"
        break
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$gate ne "ungated"} {
      break
    }
    set net $next
  }
  dict set ::gate_cache $net_name $gate
  return $gate
}
set gate_cache {}

# HOLD BUFFERS
# The repair names its cells hold<N>, and the top's port budget repair
# budget_hold<N>. Each buffer serves the timing endpoints
# that its output reaches through further hold buffers and plain logic. The
# database escapes brackets in names and the timer does not, so endpoints are
# kept in the timer's form.
proc is_hold {inst} {
  return [regexp {^(budget_)?hold\d+$} [$inst getName]]
}

proc net_endpoints {net depth} {
  set key [$net getName]
  if {[dict exists $::endpoint_cache $key]} {
    return [dict get $::endpoint_cache $key]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {$depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoint_cache $key $found
  return $found
}
set endpoint_cache {}

proc chain_source {inst} {
  while {[is_hold $inst]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
  }
  return "[[$inst getMaster] getName] [$inst getName]"
}

set hold_buffers [lsort [lmap inst [$block getInsts] {expr {[is_hold $inst] ? [$inst getName] : [continue]}}]]
set buffer_ends {}
set buffer_classes {}
set source_kinds {}
foreach name $hold_buffers {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  set served [expr {$output eq "NULL" ? {} : [net_endpoints $output 0]}]
  dict set buffer_ends $name $served
  set classes [lsort -unique [lmap end $served {pin_class {*}[split_pin $end]}]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] ? "mixed" : "none"}]
  dict incr buffer_classes $class
  set source [lindex [chain_source $inst] 0]
  regsub {x[0-9a-z]+_ASAP7_75t_[RLS]+$} $source {} source
  dict incr source_kinds $source
}
puts "HOLD $level $stage $mode: [llength $hold_buffers] hold buffers"
foreach {class count} $buffer_classes {
  puts [format "HOLD buffers serving %-15s %6d" $class $count]
}
foreach {kind count} $source_kinds {
  puts [format "HOLD buffers behind %-17s %6d" $kind $count]
}

# BARE TIMING
# With the hold buffers taken out, the timer shows what the repair faced.
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}
set left [llength [lmap inst [$block getInsts] {expr {[is_hold $inst] ? 1 : [continue]}}]]
if {$left} {
  fail "$left hold buffers remain after removal"
}
estimate_parasitics -placement

proc early_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at $pin"
  }
  return $early
}

# The repair also pads endpoints that meet the margin narrowly, so endpoints
# up to 10 ps past the margin are kept too.
set near 10.0
set ends {}
foreach scene $corners {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -scenes $scene -slack_max [expr {$margin + $near}]] {
    set end [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $ends $end] && [dict get $ends $end slack] <= $slack} {
      continue
    }
    # Clock share of the check: late capture latency over early launch
    # latency, less the reconvergence credit. Near zero on a shared leaf.
    set start [get_full_name [$path_end startpoint]]
    set skew 0.0
    lassign [split_pin $start] start_inst
    if {$start_inst ne "" && [clock_leaf $start_inst] ne ""} {
      set launch [early_clock_arrival "$start_inst/CLK" $scene]
      set skew [expr {([$path_end target_clk_arrival] + [$path_end check_crpr]) * 1e12 - $launch}]
    }
    dict set ends $end [dict create slack $slack skew $skew scene $scene start $start]
  }
}

# A buffer is shared among the endpoints it serves that are kept above.
set buffer_share {}
set idle_buffers 0
foreach {name served} $buffer_ends {
  set missing [lmap end $served {expr {[dict exists $ends $end] ? $end : [continue]}}]
  if {![llength $missing]} {
    incr idle_buffers
    continue
  }
  foreach end $missing {
    dict set buffer_share $end [expr {[value_or_zero $buffer_share $end] + 1.0 / [llength $missing]}]
  }
}

# CAUSES
# Scan inputs fed by a flop are split by where the two clock pins hang: on
# one leaf, on two leaves under one clock gate, or under different gates.
# Each endpoint falls in a band: it misses hold, it misses only the margin,
# or it meets the margin and the repair padded it all the same.
proc band {slack} {
  if {$slack < 0} {
    return miss
  } elseif {$slack < $::margin} {
    return margin
  }
  return in_hand
}

proc add_row {table key band slack share} {
  upvar $table rows
  foreach field [list $band ${band}_buffers] value [list 1 $share] {
    dict set rows $key $field [expr {[value_or_zero [value_or_zero $rows $key {}] $field] + $value}]
  }
  set worst [value_or_zero [value_or_zero $rows $key {}] worst 1e9]
  dict set rows $key worst [expr {min($worst, $slack)}]
}

set causes {}
set ports {}
foreach end [lsort [dict keys $ends]] {
  set info [dict get $ends $end]
  set slack [dict get $info slack]
  set share [value_or_zero $buffer_share $end]
  lassign [split_pin $end] inst_name pin_name
  set class [pin_class $inst_name $pin_name]
  lassign [split_pin [dict get $info start]] start_inst start_pin
  if {$start_inst eq ""} {
    set cause "$class from port"
    regsub {\[\d+\]$} $start_pin {} bus
    add_row ports $bus [band $slack] $slack $share
  } elseif {$class eq "scan_si"} {
    set launch_leaf [clock_leaf $start_inst]
    set capture_leaf [clock_leaf $inst_name]
    if {$launch_leaf eq $capture_leaf} {
      set cause "scan_si same leaf"
    } elseif {[clock_gate_of $launch_leaf] eq [clock_gate_of $capture_leaf]} {
      set cause "scan_si other leaf"
    } else {
      set cause "scan_si other gate"
    }
    dict lappend zero_skew $cause [expr {$slack + [dict get $info skew]}]
  } else {
    set cause $class
  }
  add_row causes $cause [band $slack] $slack $share
}

proc print_table {title rows} {
  puts [format "HOLD %-26s %14s %14s %14s %8s" $title "miss" "margin only" "in hand" "worst"]
  foreach key [lsort [dict keys $rows]] {
    set row [dict get $rows $key]
    set cells {}
    foreach band {miss margin in_hand} {
      lappend cells [format "%5.0f / %6.0f" [value_or_zero $row $band 0] [value_or_zero $row ${band}_buffers 0]]
    }
    puts [format "HOLD %-26s %14s %14s %14s %8.1f" $key {*}$cells [dict get $row worst]]
  }
}

set missing [llength [lmap {end info} $ends {expr {[dict get $info slack] < $margin ? 1 : [continue]}}]]
puts [format "HOLD %d endpoints under the %.1f ps margin without hold buffers, %d more within %.1f ps over it" \
  $missing $margin [expr {[dict size $ends] - $missing}] $near]
puts "HOLD endpoints / buffers by cause and slack without hold buffers"
print_table cause $causes
puts [format "HOLD %-26s %6d buffers" "serving no endpoint above" $idle_buffers]
print_table "input port" $ports
if {[info exists zero_skew]} {
  foreach cause [lsort [dict keys $zero_skew]] {
    set values [dict get $zero_skew $cause]
    puts [format "HOLD %-26s worst slack with the clock share taken out %.1f ps" $cause [tcl::mathfunc::min {*}$values]]
  }
}

# MACRO INPUTS
# Worst bare hold slack over the signal inputs of each macro master.
set macro_slacks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $macro_clock_pin || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e20} {
      continue
    }
    dict lappend macro_slacks [$master getName] $slack
  }
}
foreach master [lsort [dict keys $macro_slacks]] {
  set slacks [dict get $macro_slacks $master]
  set short [llength [lmap slack $slacks {expr {$slack < $margin ? 1 : [continue]}}]]
  puts [format "HOLD macro %-20s %5d timed inputs, worst %.1f ps, %d under %.1f ps" $master \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks] $short $margin]
}
