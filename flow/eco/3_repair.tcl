# ECO 3: REPAIR AND FILL
# Times the patched, routed partition on extracted parasitics and repairs only
# what the patch broke: setup at the slow corner and hold at the fast corner at
# the endpoints that the patch's nets reach, and slew and load on those nets.
# Setup and hold are measured as extracted and under the delay bound
# (extract_bound), and repaired under the bound where either is short: the
# patch's rounding cones are small cells on short wires whose couplings
# weigh heavily, and the first replay on the rebuilt partition, repaired as
# extracted alone, kept 125 ps of setup there but lost it under the bound
# (-8.4 ps at writeback 2). Sizing is tried first, since each buffer adds a
# net to the nets that the ECO reroutes.
# The repair may change only the patch's own cells and nets; everything else is
# dont_touch while it runs. Then the gaps get their fillers back.
# Margins are the frozen flow's (settings.tcl): setup_margin and hold_margin.

source flow/eco/setup.tcl
open_eco_checkpoint 2_route

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]

# THE PATCH'S CELLS AND NETS
set eco_cells [dict create]
set channel [open $build/eco_cells.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] what name
  if {$what eq "added"} {
    dict set eco_cells $name 1
  }
}
close $channel
set eco_nets [dict create]
set channel [open $build/eco_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set eco_nets $name 1
}
close $channel

# Endpoints that the patch's nets reach, through plain logic, up to the pins
# of registers, clock gates, macros and ports.
proc timing_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}
set endpoints [dict create]
set seen [dict create]
set stack [dict keys $eco_nets]
while {[llength $stack]} {
  set name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[timing_end $inst]} {
      dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend stack [[$output getNet] getName]
      }
    }
  }
}
set end_pins [get_pins [dict keys $endpoints]]
puts "REPAIR [dict size $eco_cells] patch cells, [dict size $eco_nets] patch nets, [llength $end_pins] endpoints reached"

# Worst slack of a kind (max or min) at a scene over the given pins.
proc worst_slack_to {pins scene kind} {
  with_output_to_variable text {
    report_checks -to $pins -scenes $scene -path_delay $kind -format end -group_path_count 1
  }
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# Nets of the patch that break a slew or load limit at some corner.
proc limit_violators {nets} {
  set found {}
  foreach name $nets {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators -net [get_nets $name]
    }
    if {[regexp {VIOLATED} $text]} {
      lappend found $name
    }
  }
  return $found
}

# Leaves the bound's parasitics with the timer, for the repair.
proc measure {label} {
  extract_routed
  set setup [worst_slack_to $::end_pins slow max]
  set hold [worst_slack_to $::end_pins fast min]
  set limits [limit_violators [dict keys $::eco_nets]]
  puts "REPAIR $label: setup at slow $setup ps, hold at fast $hold ps, [llength $limits] patch nets over a slew or load limit"
  extract_bound $::build/3_repair_coupling.spef
  set bound_setup [worst_slack_to $::end_pins slow max]
  set bound_hold [worst_slack_to $::end_pins fast min]
  puts [format "REPAIR %s, delay bound: setup at slow %s ps, hold at fast %s ps at the patch's endpoints; whole partition %.1f ps, %.1f ps" \
    $label $bound_setup $bound_hold [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach value [list $setup $hold $bound_setup $bound_hold] {
    if {$value eq ""} {
      error "no slack at the patch's endpoints"
    }
  }
  return [list [expr {min($setup, $bound_setup)}] [expr {min($hold, $bound_hold)}] $limits]
}

lassign [measure "before repair"] setup hold limits
set repair_setup [expr {$setup < $setup_margin}]
set repair_hold [expr {$hold < $hold_margin}]
set repair_limits [expr {[llength $limits] > 0}]

if {$repair_setup || $repair_hold || $repair_limits} {
  # Everything but the patch is left as it is.
  set others_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      lappend others_insts [$inst getName]
    }
  }
  set others_nets {}
  foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend others_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $others_insts]
  set_dont_touch [get_nets $others_nets]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$repair_limits} {
    repair_electrical
  }
  set restructured [expr {$repair_limits || $repair_hold}]
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -sequence size
    set sized [worst_slack_to $end_pins slow max]
    puts "REPAIR setup at slow $sized ps at the patch's endpoints after sizing"
    if {$sized < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
      set restructured 1
    }
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  }
  unset_dont_touch [get_cells $others_insts]
  unset_dont_touch [get_nets $others_nets]

  # New and resized cells are legalized with the others locked.
  set changed_cells {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed_cells $inst
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed_cells $inst
    }
  }
  make_room $changed_cells
  legalize $changed_cells
  puts "REPAIR [llength $added] cells added, [expr {[llength $changed_cells] - [llength $added]}] resized"

  # Their nets are routed again, and the patch's too where buffers may have
  # been added or taken out. A repair by sizing alone leaves the other nets'
  # wires as they are: rerouting the whole patch again let the router move
  # 145 nets around it, 45 more than the ECO's bound on rerouted nets allows.
  set reroute [expr {$restructured ? $eco_nets : [dict create]}]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set reroute [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name -} $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/3_repair_drc.rpt -verbose 1
  set markers [expr {[file exists $build/3_repair_drc.rpt] ? [llength [regexp -all -inline {violation type:} [read [open $build/3_repair_drc.rpt]]]] : 0}]
  puts "ROUTE $markers router markers"
  if {$markers} {
    error "detailed routing after the repair left $markers markers, listed in $build/3_repair_drc.rpt"
  }

  # The repair's own record, beside the patch's.
  set record [open $build/eco_repair.tsv w]
  foreach inst $changed_cells {
    set name [$inst getName]
    puts $record "[expr {[dict exists $before $name] ? "resized" : "added"}]\t$name\t[[$inst getMaster] getName]"
  }
  close $record
  measure "after repair"
} else {
  close [open $build/eco_repair.tsv w]
  puts "REPAIR nothing to repair: the patch broke no setup, hold, slew or load limit"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_checkpoint 3_repair
