set level $::env(LEVEL)
set stage $::env(CELL_STAGE)
set build $::env(BUILD_DIR)/$level
source flow/$level/settings.tcl

proc fail {status message} {
  puts "CELLS ERROR $message"
  exit $status
}

set database $build/$stage.odb
if {![file readable $database]} {
  fail 2 "missing $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail 2 "$database holds no design $level"
}

# CLASSES
# Each class is found by what the database records: the master's type and
# function, the signal type of the net a buffer drives, and the names that
# the tree builder and the repair steps give their cells. A cell that fits
# none of them stops the script.
set classes {
  logic           "logic (synthesis)"
  eco_logic       "logic (ECO)"
  tie             "tie cells"
  scan_flop       "flip-flops, scan"
  other_flop      "flip-flops, other"
  clock_gate      "clock gates"
  clock_tree      "clock tree buffers and inverters"
  port_buffer     "port buffers"
  electrical      "electrical repair buffers"
  timing          "timing repair cells"
  hold            "hold buffers"
  tap             "taps"
  end_cap         "end caps"
  fill            "fill"
  decap           "decap"
  macro           "SRAM macros"
  partition       "partitions"
}
set placed_classes {logic eco_logic tie scan_flop other_flop clock_gate clock_tree port_buffer electrical timing hold}
set repair_prefixes {
  port_buffer {input output}
  electrical  {load_slew max_length max_cap wire}
  timing      {rebuffer remap}
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]

  if {[$master isBlock]} {
    if {$cell in $::block_masters} {
      return partition
    }
    if {$cell in $::macro_masters} {
      return macro
    }
    return ""
  }
  switch -glob -- $type {
    CORE_SPACER {
      if {[string match DECAP* $cell]} {
        return decap
      }
      if {[string match FILLER* $cell]} {
        return fill
      }
      return ""
    }
    CORE_WELLTAP {
      if {[string match TAP_* $name]} {
        return tap
      }
      if {[string match PHY_EDGE_* $name]} {
        return end_cap
      }
      return ""
    }
    ENDCAP* {
      return end_cap
    }
    CORE_TIEHIGH - CORE_TIELOW {
      return tie
    }
  }
  if {[$master isSequential]} {
    if {[string match ICG* $cell]} {
      return clock_gate
    }
    if {[string match SDFH* $cell]} {
      return scan_flop
    }
    if {[string match DFF* $cell]} {
      return other_flop
    }
    return ""
  }
  if {[regexp {^(BUF|INV)} $cell] && [drives_clock $inst]} {
    return clock_tree
  }
  # The hold repair's cells, and those that the top's port budget repair
  # puts ahead of the partition's inputs.
  if {[regexp {^(budget_)?hold\d+$} $name]} {
    return hold
  }
  foreach {class prefixes} $::repair_prefixes {
    foreach prefix $prefixes {
      if {[regexp "^${prefix}\\d+$" $name]} {
        return $class
      }
    }
  }

  # The ECO stage prefixes the gates that it copies in with eco_.
  if {[regexp {^eco_} $name]} {
    return eco_logic
  }

  # Synthesis names its gates _N_; cells that keep an RTL name carry its
  # hierarchy or a register suffix.
  if {[regexp {^_\d+_$} $name] || [regexp {[.$\[]} $name]} {
    return logic
  }
  return ""
}

# COUNT
set counts [dict create]
foreach {class label} $classes {
  dict set counts $class 0
}
set unclassified {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr counts $class
}
if {[llength $unclassified]} {
  fail 1 "[llength $unclassified] cells of $level fit no class: [join [lrange $unclassified 0 9] {, }]"
}

set total [llength [$block getInsts]]
set sum [tcl::mathop::+ {*}[dict values $counts]]
if {$sum != $total} {
  fail 1 "classes hold $sum cells of $total"
}

# TABLE
# The level's own table goes beside its database, where the top finds the
# partition's to count the whole block.
proc print_table {title counts} {
  set placed 0
  puts [format "CELLS %-36s %9s" $title cells]
  foreach {class label} $::classes {
    puts [format "CELLS %-36s %9d" $label [dict get $counts $class]]
    if {$class in $::placed_classes} {
      incr placed [dict get $counts $class]
    }
    if {$class eq "hold"} {
      puts [format "CELLS %-36s %9d" "placed cells (the classes above)" $placed]
    }
  }
  puts [format "CELLS %-36s %9d" "all instances" [tcl::mathop::+ {*}[dict values $counts]]]
}

print_table "$level, $stage" $counts
set table [open $build/cell_classes_$stage.txt w]
foreach {class count} $counts {
  puts $table "$class\t$count"
}
close $table

# WHOLE BLOCK
# Each hardened block adds its own table once for every instance.
if {[llength $block_masters]} {
  set whole $counts
  foreach master $block_masters {
    set file $::env(BUILD_DIR)/$master/cell_classes_$stage.txt
    if {![file readable $file]} {
      fail 2 "missing $file, the table of $master at $stage"
    }
    set instances [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? 1 : [continue]}}]]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign [split $line "\t"] class count
      if {![dict exists $whole $class] || ![string is integer -strict $count]} {
        fail 2 "cannot read '$line' in $file"
      }
      dict incr whole $class [expr {$instances * $count}]
    }
    close $channel
    puts "CELLS"
    print_table "block: $level + $instances x $master" $whole
  }
}
