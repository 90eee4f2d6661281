set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
# The sign-off runs of the two levels, by folder name (the ECO'd design has its own).
set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
set budgets [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "constraints/lane_part_budgets.sdc"}]
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 50}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 20}]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "BUDGET ERROR $message"
  exit 2
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# RUNS
# The top's sign-off run writes its report last, so its views are complete once
# the report exists. The runs are named by the hash of their DEF.
set runs {}
foreach {level run} [list lane_part $part_run sarangi_top $top_run] {
  set channel [open [need $out/$run/report.json]]
  set report [read $channel]
  close $channel
  if {![regexp "\"build/(eco/)?$level/final.def\": \"(\[0-9a-f\]{8})" $report -> - hash]} {
    fail "no final.def in the inputs of $out/$run/report.json"
  }
  lappend runs "$level (DEF $hash)"
}

# LIBRARIES
foreach suffix {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_[format $group $suffix $corner_tag]]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
read_verilog [need $out/$part_run/layout/final.v]
read_verilog [need $out/$top_run/layout/final.v]
link_design sarangi_top

# A cell without a timing view would time as a black box, so stop instead.
set blind {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend blind [get_full_name $cell]
  }
}
if {[llength $blind]} {
  fail "[llength $blind] instances have no timing view, first [lindex $blind 0]"
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [need constraints/sarangi_top.sdc]
set_propagated_clock [all_clocks]

read_spef [need $out/$top_run/parasitics/$corner_tag.spef]
foreach instance $partitions {
  read_spef -path $instance [need $out/$part_run/parasitics/$corner_tag.spef]
}

# Dangling nets (unused AHB address bits, adder carries) have no parasitics
# and no loads. Any loaded net without them fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
if {$partial} {
  fail "$partial drivers partially annotated"
}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $line]} break
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "net [get_full_name $net] driven by $name has loads and no parasitics"
  }
}

# A boundary net joins the top's parasitics to the partition's. The timer
# counts it as annotated when either level has it, so look for each net that
# crosses a partition pin in both files.
proc spef_nets {path} {
  set names {}
  set nets {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set nets [string map {\\ ""} $name] 1
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  close $channel
  return $nets
}

set top_nets [spef_nets $out/$top_run/parasitics/$corner_tag.spef]
set part_nets [spef_nets $out/$part_run/parasitics/$corner_tag.spef]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner eq "" || ![llength [get_pins -quiet -of_objects $inner]]} continue
    if {![dict exists $part_nets $port]} {
      fail "net $port is missing from the partition's parasitics"
    }
    set outer [get_nets -quiet -of_objects $pin]
    set leaves 0
    foreach other [get_pins -quiet -of_objects $outer] {
      if {![get_property $other is_hierarchical]} {
        incr leaves
      }
    }
    if {!$leaves} continue
    if {![dict exists $top_nets [get_full_name $outer]]} {
      fail "the net on $instance/$port is missing from the top's parasitics"
    }
  }
}

# PORT GROUPS
# Read from the partition's constraints, so that both name the same ports.
set channel [open [need constraints/lane_part_ports.sdc]]
set text [read $channel]
close $channel
set groups {}
foreach group {south_inputs south_outputs link_inputs link_outputs scan_inputs scan_outputs} {
  if {![regexp [format {\nset %s \[get_ports \{?([^\]\}]*)\}?\]} $group] $text -> patterns]} {
    fail "no port group $group in constraints/lane_part_ports.sdc"
  }
  dict set groups $group $patterns
}

proc group_of {port groups} {
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

# MEAN CLOCK ARRIVAL
# Rising-edge registers of each instance, midway between early and late,
# without macros and clock gates, as the partition's own SDC counts them.
set clock [get_clocks core_clk]
set period [get_property $clock period]
set register_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
foreach instance $partitions {
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "register clock pin $name has no clock arrival"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    fail "no registers found in $instance"
  }
  dict set mean $instance [expr {$sum / $count}]
  puts [format "BUDGET %s mean clock arrival %.1f ps over %d registers" $instance [dict get $mean $instance] $count]
}

# MEASUREMENT
# Inputs take the arrival at the first cells inside the partition, outputs the
# required time at the partition's own driver, so the whole boundary wire
# counts outside. Times are relative to the instance's mean clock arrival.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

set rows {}
foreach instance $partitions {
  set zero [dict get $mean $instance]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set group [group_of $port $groups]
    if {[llength $group] != 1} {
      fail "port $port falls in [llength $group] groups"
    }
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner eq ""} {
      fail "no net inside $instance for $port"
    }
    if {[get_property $pin direction] eq "input"} {
      set loads [get_pins -quiet -of_objects $inner -filter "direction == input"]
      if {![llength $loads]} {
        puts "BUDGET $instance/$port has no load inside"
        lappend rows [list $instance $group $port "" ""]
        continue
      }
      set late {}
      set early {}
      foreach load $loads {
        set value [get_property $load arrival_max]
        if {[timed $value]} {
          lappend late $value
        }
        set value [get_property $load arrival_min]
        if {[timed $value]} {
          lappend early $value
        }
      }
      set max [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $zero : ""}]
      set min [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $zero : ""}]
    } else {
      set late [get_property $pin required_max]
      set early [get_property $pin required_min]
      set max [expr {[timed $late] ? $period - ($late - $zero) : ""}]
      set min [expr {[timed $early] ? $zero - $early : ""}]
    }
    lappend rows [list $instance $group $port $max $min]
  }
}

# TABLES
# Setup shares come from SS and hold shares from FF, each corner in a session
# of its own. The fast run reads the slow run's table and writes the
# constraints.
set tables [expr {[info exists ::env(BUDGET_TABLES)] ? $::env(BUDGET_TABLES) : "build/budgets"}]
file mkdir $tables
set table $tables/lane_part_ports_$corner.tsv
set channel [open $table w]
puts $channel "# [join $runs " and "]"
puts $channel "instance\tgroup\tport\tmax_ps\tmin_ps"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# WORST PER GROUP
# Setup takes the largest outside time, hold the smallest. A pin without a
# timed path (a constant or a port cut in this mode) does not count.
proc worst {rows group column pick {instance *}} {
  set best ""
  set where ""
  foreach row $rows {
    lassign $row row_instance row_group port
    set value [lindex $row $column]
    if {$row_group ne $group || ![string match $instance $row_instance] || $value eq ""} continue
    if {$best eq "" || ($pick eq "max" ? $value > $best : $value < $best)} {
      set best $value
      set where $row_instance/$port
    }
  }
  return [list $best $where]
}

proc read_table {path runs} {
  set channel [open [need $path]]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "# [join $runs " and "]"} {
    fail "$path comes from other runs: [lindex $lines 0]"
  }
  set rows {}
  foreach line [lrange $lines 2 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      fail "unreadable line in $path: $line"
    }
    lappend rows $fields
  }
  return $rows
}

if {$corner eq "slow"} {
  set setup_rows $rows
  set hold_rows {}
} else {
  set setup_rows [read_table $tables/lane_part_ports_slow.tsv $runs]
  set hold_rows $rows
}

puts [format "BUDGET %-14s %-8s %8s %8s   %s" group instance max min "worst pin (max at SS, min at $corner_tag)"]
foreach group [dict keys $groups] {
  foreach instance [concat $partitions *] {
    lassign [worst $setup_rows $group 3 max $instance] max max_pin
    lassign [worst $rows $group 4 min $instance] min min_pin
    set label [expr {$instance eq "*" ? "all" : $instance}]
    set show_max [expr {$max eq "" ? "none" : [format %.1f $max]}]
    set show_min [expr {$min eq "" ? "none" : [format %.1f $min]}]
    puts [format "BUDGET %-14s %-8s %8s %8s   %s %s" $group $label $show_max $show_min $max_pin $min_pin]
  }
  dict set result $group [list $max $min]
}
if {$corner eq "slow"} {
  puts "BUDGET wrote $table; the fast run writes the constraints"
  exit 0
}

# GENERATED CONSTRAINTS
# Setup budgets grow by their margin and round up to 5 ps. Hold budgets are
# the flat minimum less its margin, rounded down to 5 ps, so a group whose
# inputs arrive late enough gets a positive minimum delay. Flat hold at FF on
# extracted parasitics confirms them.
proc round_up {value} {
  expr {int(ceil($value / 5.0)) * 5}
}

proc round_down {value} {
  expr {int(floor($value / 5.0)) * 5}
}

set channel [open $budgets w]
puts $channel "# Generated by scripts/port_budgets.tcl from the sign-off runs of [join $runs " and "] in $out, flat in functional mode, setup at SS with a margin of $setup_margin ps, hold at FF with a margin of $hold_margin ps."
foreach {group command} {
  south_inputs set_input_delay south_outputs set_output_delay
  link_inputs set_input_delay link_outputs set_output_delay
  scan_inputs set_input_delay scan_outputs set_output_delay
} {
  lassign [dict get $result $group] max min
  if {$max eq ""} {
    fail "no timed path through any port of $group"
  }
  set max [round_up [expr {$max + $setup_margin}]]
  if {$min eq ""} {
    fail "no timed hold path through any port of $group"
  }
  set min [round_down [expr {$min - $hold_margin}]]
  puts $channel ""
  puts $channel "$command {*}\$outside -max $max \$$group"
  puts $channel "$command {*}\$outside -min $min \$$group"
}
close $channel
puts "BUDGET wrote $budgets and $table"
exit 0
