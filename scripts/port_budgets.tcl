set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
# The sign-off runs of the two levels, by folder name (the ECO'd design has its own).
set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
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

# TIMER SETTINGS
if {![info exists ::env(TIMER_HOOK)]} {
  fail "TIMER_HOOK is not set"
}
source [need $::env(TIMER_HOOK)]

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
# The ports' reference register is chosen when the constraints are read, so
# the parasitics come first, as at sign-off, and again after the constraints
# so that the loads that they set are timed.
proc read_parasitics {} {
  read_spef [need $::out/$::top_run/parasitics/$::corner_tag.spef]
  foreach instance $::partitions {
    read_spef -path $instance [need $::out/$::part_run/parasitics/$::corner_tag.spef]
  }
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [need constraints/sarangi_top.sdc]
set_propagated_clock [all_clocks]
read_parasitics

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
foreach group {south_inputs south_outputs unit_inputs unit_outputs link_inputs link_outputs scan_inputs scan_outputs} {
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
# Each port is split at the partition's own cells. Outside shares: inputs take
# the arrival at the first cells inside the partition, outputs the required
# time at the partition's own driver, so the whole boundary wire counts
# outside. Inside shares: inputs take the required time at those first cells,
# outputs the arrival at the driver. Times are relative to the instance's mean
# clock arrival, setup shares counted back from the next edge.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return $drivers
}

# The first cells in other partitions that a link output reaches through the
# top's buffers and inverters.
proc channel_loads {pin instance} {
  set loads {}
  set nets [list [get_nets -of_objects $pin]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $other]
      if {[string match $instance/* $name]} continue
      if {[get_property $other is_hierarchical]} {
        set inner [get_nets -quiet $name]
        if {$inner ne ""} {
          lappend loads {*}[get_pins -quiet -of_objects $inner -filter "direction == input"]
        }
        continue
      }
      set cell [get_cells -of_objects $other]
      set master [get_property $cell liberty_cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        fail "link $name ends on a cell of the top"
      }
    }
  }
  return $loads
}

proc extreme {pick values} {
  set values [lmap value $values {expr {[timed $value] ? $value : [continue]}}]
  expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}
}

proc shifted {value offset {sign 1}} {
  expr {$value eq "" ? "" : $sign * ($value - $offset)}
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
    set channel_max ""
    set channel_min ""
    if {[get_property $pin direction] eq "input"} {
      set loads [get_pins -quiet -of_objects $inner -filter "direction == input"]
      if {![llength $loads]} {
        puts "BUDGET $instance/$port has no load inside"
        lappend rows [list $instance $group $port "" "" "" "" "" ""]
        continue
      }
      set max [shifted [extreme max [lmap load $loads {get_property $load arrival_max}]] $zero]
      set min [shifted [extreme min [lmap load $loads {get_property $load arrival_min}]] $zero]
      set required [extreme min [lmap load $loads {get_property $load required_max}]]
      set inside_max [expr {$required eq "" ? "" : $period - ($required - $zero)}]
      set inside_min [shifted [extreme max [lmap load $loads {get_property $load required_min}]] $zero]
    } else {
      set late [get_property $pin required_max]
      set early [get_property $pin required_min]
      set max [expr {[timed $late] ? $period - ($late - $zero) : ""}]
      set min [expr {[timed $early] ? $zero - $early : ""}]
      set driver [driver_of $inner]
      set inside_max [shifted [extreme max [list [get_property $driver arrival_max]]] $zero]
      set inside_min [shifted [extreme min [list [get_property $driver arrival_min]]] $zero]
      if {$group eq "link_outputs" && $max ne ""} {
        set loads [channel_loads $pin $instance]
        if {![llength $loads]} {
          fail "link output $instance/$port reaches no partition"
        }
        set channel_max [expr {[extreme max [lmap load $loads {get_property $load arrival_max}]]
                               - [get_property $driver arrival_max]}]
        set channel_min [expr {[extreme min [lmap load $loads {get_property $load arrival_min}]]
                               - [get_property $driver arrival_min]}]
      }
    }
    lappend rows [list $instance $group $port $max $min $inside_max $inside_min $channel_max $channel_min]
  }
}

# The mean clock arrivals of two partitions differ by at most this much.
set zeros [dict values $mean]
set skew [expr {[tcl::mathfunc::max {*}$zeros] - [tcl::mathfunc::min {*}$zeros]}]

# TABLES
# Setup shares come from SS and hold shares from FF, each corner in a session
# of its own. The fast run reads the slow run's table and writes the
# constraints.
set tables [expr {[info exists ::env(BUDGET_TABLES)] ? $::env(BUDGET_TABLES) : "build/budgets"}]
set budgets [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "$tables/lane_part_budgets.sdc"}]
file mkdir $tables
set table $tables/lane_part_ports_$corner.tsv
set channel [open $table w]
puts $channel "# [join $runs " and "]"
puts $channel "# skew_ps $skew"
puts $channel "instance\tgroup\tport\tmax_ps\tmin_ps\tinside_max_ps\tinside_min_ps\tchannel_max_ps\tchannel_min_ps"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# WORST PER GROUP
# A pin without a timed path (a constant or a port cut in this mode) does not
# count.
set columns {max 3 min 4 inside_max 5 inside_min 6 channel_max 7 channel_min 8}

proc worst {rows group column pick {instance *}} {
  set best ""
  set where ""
  set index [dict get $::columns $column]
  foreach row $rows {
    lassign $row row_instance row_group port
    set value [lindex $row $index]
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
  if {![regexp {^# skew_ps (\S+)$} [lindex $lines 1] -> skew] || ![string is double -strict $skew]} {
    fail "no skew line in $path"
  }
  set rows {}
  foreach line [lrange $lines 3 end] {
    set fields [split $line \t]
    if {[llength $fields] != 9} {
      fail "unreadable line in $path: $line"
    }
    lappend rows $fields
  }
  return [list $skew $rows]
}

if {$corner eq "slow"} {
  set setup_rows $rows
  set setup_skew $skew
  set hold_rows {}
} else {
  lassign [read_table $tables/lane_part_ports_slow.tsv $runs] setup_skew setup_rows
  set hold_rows $rows
}

puts [format "BUDGET %-14s %-8s %8s %8s %8s %8s   %s" group instance max min "in max" "in min" \
  "worst pin (outside max at SS, outside min at $corner_tag)"]
foreach group [dict keys $groups] {
  set input [string match *_inputs $group]
  foreach instance [concat $partitions *] {
    lassign [worst $setup_rows $group max max $instance] max max_pin
    lassign [worst $rows $group min min $instance] min min_pin
    lassign [worst $setup_rows $group inside_max max $instance] inside_max
    lassign [worst $rows $group inside_min [expr {$input ? "max" : "min"}] $instance] inside_min
    set label [expr {$instance eq "*" ? "all" : $instance}]
    set shown {}
    foreach value [list $max $min $inside_max $inside_min] {
      lappend shown [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    puts [format "BUDGET %-14s %-8s %8s %8s %8s %8s   %s %s" $group $label {*}$shown $max_pin $min_pin]
  }
  dict set result $group [list $max $min $inside_max $inside_min]
}
lassign [worst $setup_rows link_outputs channel_max max] channel_max channel_max_pin
lassign [worst $rows link_outputs channel_min min] channel_min channel_min_pin
puts [format "BUDGET link channel %.1f ps at SS (%s), %.1f ps at %s (%s); mean clock arrivals within %.1f ps" \
  $channel_max $channel_max_pin $channel_min $corner_tag $channel_min_pin $skew]
if {$corner eq "slow"} {
  puts "BUDGET wrote $table; the fast run writes the constraints"
  exit 0
}

# UNCERTAINTIES
# The partition's own constraints apply them again on top of the budgets.
set channel [open [need constraints/lane_part.sdc]]
set text [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) " $text -> value]} {
    fail "no $side uncertainty in constraints/lane_part.sdc"
  }
  set uncertainty($side) $value
}

# GENERATION
# A group's pin splits the path between the partition and the outside. The
# outside share measured on the pair, grown by its margin, bounds the budget
# on one side, the partition's own share and its margin on the other, and the
# budget sits midway, on 5 ps where the window allows. Outputs meet setup by
# P - U - X inside, inputs by P - X (the first cells' required times hold the
# uncertainty already); outputs keep hold from U_hold - X_min on, inputs from
# X_min. Where the two shares and their margins do not fit, the budget takes
# the outside share and its margin alone, and the line says so.
proc round_to {value direction} {
  set step [expr {$direction eq "up" ? ceil($value / 5.0) : floor($value / 5.0)}]
  expr {int($step) * 5}
}

proc midway {low high} {
  set value [expr {round(($low + $high) / 10.0) * 5}]
  if {$value < $low || $value > $high} {
    set value [expr {round(($low + $high) / 2.0)}]
  }
  expr {$value < $low || $value > $high ? "" : $value}
}

set generated {}
foreach group [dict keys $groups] {
  lassign [dict get $result $group] max min inside_max inside_min
  foreach value [list $max $min $inside_max $inside_min] {
    if {$value eq ""} {
      fail "no timed path through any port of $group"
    }
  }
  set outside_max [round_to [expr {$max + $setup_margin}] up]
  set outside_min [round_to [expr {$min - $hold_margin}] down]
  if {[string match *_inputs $group]} {
    set inside_high [expr {$period - $inside_max - $setup_margin}]
    set inside_low [expr {$inside_min + $hold_margin}]
  } else {
    set inside_high [expr {$period - $uncertainty(setup) - $inside_max - $setup_margin}]
    set inside_low [expr {$uncertainty(hold) + $hold_margin - $inside_min}]
  }
  set value [midway [expr {$max + $setup_margin}] $inside_high]
  if {$value eq ""} {
    puts [format "BUDGET %s -max: the shares and margins overrun the cycle by %.1f ps, so the outside share sets it" \
      $group [expr {$max + $setup_margin - $inside_high}]]
    set value $outside_max
  }
  dict set generated $group max $value
  set value [midway $inside_low [expr {$min - $hold_margin}]]
  if {$value eq ""} {
    puts [format "BUDGET %s -min: the shares and margins overlap by %.1f ps, so the outside share sets it" \
      $group [expr {$inside_low - $min + $hold_margin}]]
    set value $outside_min
  }
  dict set generated $group min $value
}

# LINK SPLIT
# A link runs from one partition to its neighbour, so the input and output
# budgets are the two ends of one path, and each end's outside share holds the
# other end's inside share and the channel between them. The two budgets must
# not overlap: the sender keeps its share up to P - X_out, the receiver from
# X_in on, and the channel needs its own delay and the difference of the two
# partitions' mean clock arrivals between them:
#   X_in + X_out >= P + channel + skew              (setup at SS)
#   X_in_min + X_out_min <= U_hold + channel - skew  (hold at FF)
# The setup cycle left over once both ends have their margins is shared
# equally. Where the two hold budgets, each the outside share less its margin,
# overlap, each gives up half of the overlap.
set joint_max [expr {$period + $channel_max + $setup_skew}]
set joint_min [expr {$uncertainty(hold) + $channel_min - $skew}]
set in_value [round_to [expr {[lindex [dict get $result link_inputs] 0] + $setup_margin}] up]
set out_value [round_to [expr {[lindex [dict get $result link_outputs] 0] + $setup_margin}] up]
set left [expr {$joint_max - $in_value - $out_value}]
if {$left > 0} {
  dict set generated link_outputs max [round_to [expr {$out_value + $left / 2}] up]
  dict set generated link_inputs max [round_to [expr {$joint_max - [dict get $generated link_outputs max]}] up]
} else {
  dict set generated link_outputs max $out_value
  dict set generated link_inputs max $in_value
}
set in_value [round_to [expr {[lindex [dict get $result link_inputs] 1] - $hold_margin}] down]
set out_value [round_to [expr {[lindex [dict get $result link_outputs] 1] - $hold_margin}] down]
set excess [expr {$in_value + $out_value - $joint_min}]
if {$excess > 0} {
  set in_value [round_to [expr {$in_value - $excess / 2}] down]
  set out_value [round_to [expr {$joint_min - $in_value}] down]
}
dict set generated link_inputs min $in_value
dict set generated link_outputs min $out_value
puts [format "BUDGET link split: channel %.1f ps, skew %.1f ps, setup cycle left to share %.1f ps" \
  $channel_max $setup_skew $left]

# COMMITTED BUDGETS
# The budgets that the partition's constraints use, with the margin each
# keeps on either side of the pin.
set committed_path [expr {[info exists ::env(COMMITTED_BUDGETS)] ? $::env(COMMITTED_BUDGETS) : "constraints/lane_part_budgets.sdc"}]
set channel [open [need $committed_path]]
set committed {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \$(\w+)$} $line -> - bound value group]} {
    fail "unreadable line in $committed_path: $line"
  }
  dict set committed $group $bound $value
}
close $channel

set short 0
set moved {}
puts [format "BUDGET %-14s %-4s %9s %9s %9s %9s" group side committed generated margin needed]
foreach group [dict keys $groups] {
  lassign [dict get $result $group] max min
  foreach bound {max min} {
    if {![dict exists $committed $group $bound]} {
      fail "$committed_path has no -$bound budget for $group"
    }
    set value [dict get $committed $group $bound]
    if {$bound eq "max"} {
      set margin [expr {$value - $max}]
      set needed $setup_margin
    } else {
      set margin [expr {$min - $value}]
      set needed $hold_margin
    }
    set verdict PASS
    if {$margin < $needed} {
      set verdict FAIL
      incr short
      dict set moved $group $bound 1
    }
    puts [format "BUDGET %-14s -%-3s %9s %9s %9.1f %9s %s" $group $bound $value \
      [dict get $generated $group $bound] $margin $needed $verdict]
  }
}
foreach {label value bound} [list \
    "link split setup" [expr {[dict get $committed link_inputs max] + [dict get $committed link_outputs max] - $joint_max}] max \
    "link split hold" [expr {$joint_min - [dict get $committed link_inputs min] - [dict get $committed link_outputs min]}] min] {
  set verdict PASS
  if {$value < 0} {
    set verdict FAIL
    incr short
    dict set moved link_inputs $bound 1
    dict set moved link_outputs $bound 1
  }
  puts [format "BUDGET %s: committed budgets leave %.1f ps %s" $label $value $verdict]
}
foreach bound {max min} {
  if {[dict exists $moved link_inputs $bound] || [dict exists $moved link_outputs $bound]} {
    dict set moved link_inputs $bound 1
    dict set moved link_outputs $bound 1
  }
}
set value [expr {$joint_min - [dict get $generated link_inputs min] - [dict get $generated link_outputs min]}]
if {$value < 0} {
  puts [format "BUDGET FAIL generated link hold budgets overlap by %.1f ps" [expr {-$value}]]
  incr short
}

# GENERATED CONSTRAINTS
# A committed budget that keeps its margin stays, so that the two sides of a
# pin do not chase each other's last measurement; one that does not, or both
# ends of a link whose split overlaps, takes the generated value. FRESH=1
# writes every generated value.
set fresh [expr {[info exists ::env(FRESH)] && $::env(FRESH)}]
set channel [open $budgets w]
puts $channel "# Generated by scripts/port_budgets.tcl from the sign-off runs of [join $runs " and "] in $out, flat in functional mode, setup at SS with a margin of $setup_margin ps, hold at FF with a margin of $hold_margin ps, the link cycle split between its two ends; [expr {$fresh ? "every budget generated" : "committed budgets that keep their margin kept"}]."
foreach group [dict keys $groups] {
  set command [expr {[string match *_inputs $group] ? "set_input_delay" : "set_output_delay"}]
  puts $channel ""
  foreach bound {max min} {
    set value [dict get $committed $group $bound]
    if {$fresh || [dict exists $moved $group $bound]} {
      set value [dict get $generated $group $bound]
    }
    puts $channel "$command {*}\$outside -$bound $value \$$group"
  }
}
close $channel
puts "BUDGET wrote $budgets and $table"
if {$short} {
  puts "BUDGET FAIL $short committed budgets keep less than their margin"
  exit 1
}
puts "BUDGET PASS every committed budget keeps its margin"
exit 0
