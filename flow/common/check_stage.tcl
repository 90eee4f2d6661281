source flow/common/setup.tcl
set stage $::env(CHECK_STAGE)
open_checkpoint $stage
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "CHECK FAIL $message"
  incr ::failures
}

# CONSTRAINTS
# A constraint that matches nothing is caught from this session's log by the
# make rule, since the reader only warns.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup reports unconstrained or unclocked objects"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    fail "macro $name is turned a quarter ([$inst getOrient])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# The grid itself is checked in the power grid stage; cells placed globally do
# not sit on their rails yet, so only the logical connection is checked here.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected"
}

puts "CHECK [llength $macros] macros, $failures failed"
if {$failures} {
  exit 1
}
