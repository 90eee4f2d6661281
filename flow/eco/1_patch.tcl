# ECO 1: PATCH
# Takes the signed-off routed partition and gives the registers whose next
# state changed the logic that the resynthesized netlist has for them:
#   1. the changed set, from the comparison of the frozen and the patched
#      synthesis netlists (changed_points.txt, written by the diff step)
#   2. each changed register's fan-in cone in the new netlist, up to registers,
#      clock gates, macros and ports, is copied into the database with new
#      names, and drives the register's functional data pin D (scan in and
#      scan enable stay as they are)
#   3. the old cone, with the repair buffers that fed only it, is swept
#   4. the new cells are placed near their pins and legalized with every other
#      cell locked; fillers give way only around them
#   5. the changed nets are routed globally, in an incremental session
# Environment: LEVEL, BUILD_DIR (the ECO's build folder), ECO_START (the routed
# database to patch).

source flow/eco/setup.tcl
source flow/eco/netlist.tcl

open_eco_database $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED REGISTERS
# The diff step proved, point by point, which next states of the patched
# netlist differ from the frozen one. Only flip-flops' data can be patched here.
set changed {}
set channel [open $build/changed_points.txt]
foreach point [split [string trim [read $channel]] \n] {
  if {![regexp {^(.+):data$} $point -> register]} {
    error "ECO: the point '$point' is no flip-flop's next state, which this script cannot patch"
  }
  lappend changed $register
}
close $channel
if {![llength $changed]} {
  error "ECO: no register's next state changed, so there is nothing to patch"
}
puts "ECO changed registers: [llength $changed]"
foreach register $changed {
  puts "ECO changed $register"
}

# NEW CONE
netlist::read new $build/synth.v
upvar #0 netlist::new_cell new_cell netlist::new_pins new_pins netlist::new_driver new_driver

# Walks back from the changed registers' D nets. Gates, ties included, are
# copied; the drivers where the walk stops are leaves, found in the database
# by name.
set cone [dict create]      ;# gate: 1
set leaves [dict create]    ;# net of the new netlist: {kind name pin}
set stack {}
foreach register $changed {
  if {![info exists new_cell($register)]} {
    error "ECO: $register is not in the patched netlist"
  }
  lappend stack [netlist::pin_net new $register D]
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $leaves $net]} {
    continue
  }
  if {![info exists new_driver($net)]} {
    if {[regexp {^\d*'[bh]} $net]} {
      error "ECO: the cone reads the constant $net, which this script does not tie"
    }
    dict set leaves $net [list port $net {}]
    continue
  }
  lassign $new_driver($net) inst pin
  set master $new_cell($inst)
  if {[netlist::is_boundary $master] && ![string match TIE* $master]} {
    dict set leaves $net [list cell $inst $pin]
    continue
  }
  if {[dict exists $cone $inst]} {
    continue
  }
  dict set cone $inst 1
  foreach {input_pin input} $new_pins($inst) {
    # The gate's own outputs are not its inputs.
    if {[info exists new_driver($input)] && [lindex $new_driver($input) 0] eq $inst} {
      continue
    }
    lappend stack $input
  }
}
set gates [lsort [dict keys $cone]]
set functions {}
foreach gate $gates {
  dict incr functions [netlist::function $new_cell($gate)]
}
puts "ECO new cone: [llength $gates] gates, [dict size $leaves] leaf nets"
puts "ECO new cone by function: $functions"

# LEAVES IN THE DATABASE
# A register, clock gate or macro keeps its name through the layout, so a leaf
# is the same pin there. A port leaf is the port's net.
proc leaf_net {block kind name pin} {
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "ECO: port $name is not in the database"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: leaf $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: leaf $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[string map {[ _ ] _ . _ $ _} $name]_$pin]
    $iterm connect $net
  }
  return $net
}

# Names of the new cells and nets: eco_ and the name in the new netlist.
proc fresh_name {block kind name} {
  set base eco_[string map {[ _ ] _ . _ $ _ \\ _} $name]
  set candidate $base
  set index 0
  while {[expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}] ne "NULL"} {
    set candidate ${base}_[incr index]
  }
  return $candidate
}

# The routed partition starts with global routes in place, so the edits go into
# an incremental session whose end routes what they touched.
global_route -start_incremental

set db_net [dict create]      ;# net of the new netlist: database net
set touched [dict create]     ;# database net name: 1
dict for {net leaf} $leaves {
  set found [leaf_net $block {*}$leaf]
  dict set db_net $net $found
  dict set touched [$found getName] 1
}

set added {}
foreach gate $gates {
  set master [$db findMaster $new_cell($gate)]
  if {$master eq "NULL"} {
    error "ECO: master $new_cell($gate) is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master [fresh_name $block inst $gate]]
  lappend added $inst
  foreach {pin net} $new_pins($gate) {
    if {![dict exists $db_net $net]} {
      set created [odb::dbNet_create $block [fresh_name $block net $net]]
      dict set db_net $net $created
      dict set touched [$created getName] 1
    }
    [$inst findITerm $pin] connect [dict get $db_net $net]
  }
}

# D PINS
# The routed registers are scan flip-flops; only D changes hands.
set old_nets {}
foreach register $changed {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "ECO: register $register is not in the database"
  }
  set d [$inst findITerm D]
  set old [$d getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $d disconnect
  }
  set net [dict get $db_net [netlist::pin_net new $register D]]
  $d connect $net
  dict set touched [$net getName] 1
}

# SWEEP
# A net that nothing reads any more lets its driver go if the driver is plain
# logic (a gate, buffer, inverter or tie) whose every output is unread, and so
# on backward. Registers, clock gates, macros and the clock tree stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc unread {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Nets go by name here, since a destroyed net's handle must not be used again.
set removed {}
set stack [lmap net $old_nets {$net getName}]
while {[llength $stack]} {
  set name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![unread $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
      lappend drivers [$iterm getInst]
    }
  }
  set dead 1
  foreach inst $drivers {
    if {![sweepable $inst]} {
      set dead 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
        set dead 0
      }
    }
  }
  if {!$dead} {
    continue
  }
  foreach inst $drivers {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      } elseif {[$pin_net getName] ne $name} {
        lappend outputs [$pin_net getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      dict unset touched $output
      odb::dbNet_destroy [$block findNet $output]
    }
    foreach input $inputs {
      dict set touched $input 1
      lappend stack $input
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "ECO swept [llength $removed] cells of the old cones"

# PLACEMENT
# Each new cell starts where its nets' other pins pull it: those on cells that
# stay are fixed, those on new cells move with them, a few rounds over.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new $inst 1
}
set place [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $is_new [$other getInst]]} {
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  dict set place $inst [list [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : 0}] \
                             [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : 0}] [llength $xs]]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[dict exists $is_new $owner]} {
          lassign [dict get $place $owner] x y
        } else {
          lassign [pin_xy $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    dict set next $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set place $next
}

set core [$block getCoreArea]
foreach inst $added {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Fillers give way around the new cells, which are then legalized with every
# other cell locked.
make_room $added
legalize $added

set displacement 0.0
foreach inst $added {
  lassign [dict get $place $inst] x y
  lassign [$inst getLocation] x2 y2
  set distance [expr {(abs($x2 - ($x - [[$inst getMaster] getWidth] / 2)) + abs($y2 - ($y - [[$inst getMaster] getHeight] / 2))) / double($dbu)}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "ECO placed %d new cells, largest move in legalization %.2f um" [llength $added] $displacement]

# ROUTES
# Every net whose pins changed loses its wires; the session's end routes it
# again globally, and the next stage in detail.
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -verbose -congestion_report_file $build/1_patch_congestion.rpt
puts "ECO nets to route again: $rerouted"

# RECORD
# Cells added and removed, for the sign-off configuration's [frozen] except.
set record [open $build/eco_cells.tsv w]
foreach inst $added {
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $record "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $record
set record [open $build/eco_nets.txt w]
dict for {name -} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $record $name
  }
}
close $record

save_checkpoint 1_patch
