# PORT BUDGET REPAIR (flow/sarangi_top/9_detailed_route.tcl)
# The budget views hold each port toward the top to its setup budget less its
# margin, but not the hold budgets of the partition's inputs: held to those
# from placement on, the top took over 3,000 more hold cells (run r23), most
# of them for paths that meet the budget once their couplings count. So the
# routed top is timed again as the budget check times the assembled design,
# every coupling at its extracted value, with the partition's arcs set at the
# budgets in each instance:
# - the clock-to-output arcs of its outputs toward the top (south edge, shared
#   units, scan) at the slow corner, so that each output leaves the pin at the
#   latest time its budget lets the partition drive it, plus the setup margin;
# - the hold checks of its inputs toward the top (south edge, shared units) at
#   the fast corner, at the budget's minimum plus the hold margin.
# Times count from the instance's mean register clock: its clock pin's mean
# arrival plus the insertion of the partition's own timing view at the pin's
# slew. The outputs' hold and the inputs' setup keep their margins by
# measurement alone, with over 25 ps to spare on the budgets' own pair.

proc budget_groups {} {
  set text [read [set channel [open constraints/lane_part_ports.sdc]]][close $channel]
  set groups {}
  foreach group {south_inputs south_outputs unit_inputs unit_outputs scan_outputs} {
    if {![regexp [format {\nset %s \[get_ports \{?([^\]\}]*)\}?\]} $group] $text -> patterns]} {
      error "no port group $group in constraints/lane_part_ports.sdc"
    }
    dict set groups $group $patterns
  }
  return $groups
}

proc budget_values {} {
  set budgets {}
  set channel [open constraints/lane_part_budgets.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \$(\w+)$} $line -> - bound value group]} {
      error "unreadable line in constraints/lane_part_budgets.sdc: $line"
    }
    dict set budgets $group $bound $value
  }
  close $channel
  return $budgets
}

# Early and late rising arrival of a pin at one scene.
proc rise_window {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc session_hold_uncertainty {} {
  set text [read [set channel [open $::build/synth.sdc]]][close $channel]
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) } $text -> value]} {
    error "no hold uncertainty in $::build/synth.sdc"
  }
  return $value
}

# Sets the arcs and returns the pins held, each with its group and kind.
proc set_budget_arcs {} {
  global budget_setup_margin budget_hold_margin budget_port_allowance block_masters
  set groups [budget_groups]
  set budgets [budget_values]
  set period [get_property [get_clocks core_clk] period]
  set hold_uncertainty [session_hold_uncertainty]
  set view $::env(BUILD_DIR)/[lindex $block_masters 0]/[lindex $block_masters 0]
  set held {}
  set outputs {}
  foreach cell [get_cells -filter "ref_name == [lindex $block_masters 0]"] {
    set instance [get_full_name $cell]
    set clock_pin [get_pins $instance/clk]
    foreach scene {slow fast} {
      lassign [rise_window $clock_pin $scene] early late
      set insertion [liberty_insertion ${view}_$scene.lib clk [rise_slew $clock_pin $scene]]
      set mean($scene) [expr {($early + $late) / 2 + $insertion}]
      set last($scene) $late
    }
    puts [format "BUDGET REPAIR %s mean register clock %.1f ps at SS, %.1f ps at FF" $instance $mean(slow) $mean(fast)]
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      set group ""
      dict for {name patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set group $name
          }
        }
      }
      if {$group eq ""} continue
      if {[string match *_outputs $group]} {
        set allowance [expr {$group eq "scan_outputs" ? $budget_port_allowance : 0.0}]
        set target [expr {$mean(slow) + $period - [dict get $budgets $group max] + $budget_setup_margin + $allowance}]
        lappend outputs [list $pin $target $last(slow) $group $clock_pin]
      } else {
        set value [expr {$mean(fast) - $last(fast) + [dict get $budgets $group min] + $budget_hold_margin - $hold_uncertainty}]
        # Pins with no hold check (a constant) are passed by.
        if {![catch {set_assigned_check -hold -rise -fall -scene fast -from $clock_pin -to $pin $value}]} {
          lappend held [list $pin $group hold]
        }
      }
    }
  }
  # Annotated arcs take the late derate, so the arcs are set once, read back
  # and set again to land each output on its target.
  foreach entry $outputs {
    lassign $entry pin target late group clock_pin
    set_assigned_delay -cell -rise -fall -max -scene slow -from $clock_pin -to $pin [expr {$target - $late}]
  }
  foreach entry $outputs {
    lassign $entry pin target late group clock_pin
    lassign [rise_window $pin slow] - arrival
    set scale [expr {($arrival - $late) / ($target - $late)}]
    if {$scale < 0.5 || $scale > 2.0} {
      error "the arc to [get_full_name $pin] reads [format %.1f $arrival] ps against its target [format %.1f $target]"
    }
    set_assigned_delay -cell -rise -fall -max -scene slow -from $clock_pin -to $pin [expr {($target - $late) / $scale}]
    lappend held [list $pin $group setup]
  }
  return $held
}

# Worst slack and count of pins short of the margins.
proc budget_shortfall {held label} {
  global setup_margin hold_margin
  set worst(setup) ""
  set worst(hold) ""
  set short(setup) 0
  set short(hold) 0
  foreach entry $held {
    lassign $entry pin group kind
    set slack [expr {[get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]}]
    if {abs($slack) > 1e6} continue
    if {$worst($kind) eq "" || $slack < $worst($kind)} {
      set worst($kind) $slack
      set where($kind) [get_full_name $pin]
    }
    if {$slack < [expr {$kind eq "setup" ? $setup_margin : $hold_margin}]} {
      incr short($kind)
    }
  }
  foreach kind {setup hold} {
    if {$worst($kind) eq ""} {
      error "no $kind budget was timed"
    }
    puts [format "BUDGET REPAIR %s: %s worst %.1f ps at %s, %d pins under the %s margin" \
      $label $kind $worst($kind) $where($kind) $short($kind) $kind]
  }
  expr {$short(setup) + $short(hold)}
}

# The hold repair, given these checks, buffered every held pin up to 18 ps
# past its margin (767 cells for 2 pins under the budget, run r23), so each
# input under the margin takes one hold cell of its own instead, just outside
# the partition's pin. One cell gives more than the few picoseconds missing.
proc insert_budget_hold_cells {held} {
  global hold_margin budget_hold_cell hold_delay_cells dont_use_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  unset_dont_use $hold_delay_cells
  foreach entry $held {
    lassign $entry pin group kind
    if {$kind ne "hold"} continue
    set slack [get_property $pin slack_min]
    if {abs($slack) > 1e6 || $slack >= $hold_margin} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      error "no pin [get_full_name $pin] in the database"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "pin [get_full_name $pin] has no shape"
    }
    insert_buffer -buffer_cell $budget_hold_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name budget_hold
    incr count
  }
  set_dont_use $dont_use_cells
  puts "BUDGET REPAIR $count hold cells"
  return $count
}
