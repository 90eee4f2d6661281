# The top's netlist with the routed partition's netlist in each of its four
# instances, each level with the parasitics of its own sign-off run. The
# sourcing script sets label, corner, mode and case (the words that name the
# run in its lines) and reads failed.
set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
# The sign-off runs of the two levels, by folder name (the ECO'd design has its own).
set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set partitions {u_part0 u_part1 u_part2 u_part3}
set failed 0

proc fail {message} {
  puts "$::label ERROR $message"
  exit 2
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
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
# Fillers, taps and decaps have no pins in the netlist and are left out.
set blind {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend blind [get_full_name $cell]
  }
}
if {[llength $blind]} {
  fail "[llength $blind] instances have no timing view, first [lindex $blind 0]"
}

# TIMER SETTINGS
# The peak-noise screen keeps the timer's defaults (keep_timer_defaults), so
# that its transitions stay those that its counts were judged on.
if {![info exists keep_timer_defaults] || !$keep_timer_defaults} {
  if {![info exists ::env(TIMER_HOOK)]} {
    fail "TIMER_HOOK is not set"
  }
  source [need $::env(TIMER_HOOK)]
}

# PARASITICS
# A netlist other than the extracted one, such as the placed partition's,
# leaves nets, pins and nodes of the SPEF unmatched and its own new nets
# unannotated, and still gives a slack. So every warning of read_spef counts
# as a failure, and so does every driver that is left wholly or partly
# unannotated, except a driver with no load (such as an adder's unused carry),
# which has no wire to annotate.
proc read_counted {args} {
  with_output_to_variable text {read_spef {*}$args}
  puts -nonewline $text
  return [regexp -all -line {^\[(WARNING|ERROR)} $text]
}

# COUPLING_BOUND=1 reads each file twice, the late and the early side apart,
# with the coupling factors of scripts/coupling.tcl.
set coupling_bound [expr {[info exists ::env(COUPLING_BOUND)] && $::env(COUPLING_BOUND)}]
set readings {{}}
if {$coupling_bound} {
  source scripts/coupling.tcl
  set readings $coupling_reads
}

set top_spef [need $out/$top_run/parasitics/$corner_tag.spef]
set part_spef [need $out/$part_run/parasitics/$corner_tag.spef]
set spef_warnings 0

# CONSTRAINTS
# The port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read, so the parasitics are read first,
# as sign-off does. The loads that the constraints set are timed only once
# the parasitics are read again, below.
incr spef_warnings [read_counted $top_spef]
foreach instance $partitions {
  incr spef_warnings [read_counted -path $instance $part_spef]
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [need [dict get {func constraints/sarangi_top.sdc shift constraints/sarangi_top_shift.sdc} $mode]]
set_propagated_clock [all_clocks]

foreach reading $readings {
  incr spef_warnings [read_counted {*}$reading $top_spef]
  foreach instance $partitions {
    incr spef_warnings [read_counted {*}$reading -path $instance $part_spef]
  }
}
if {$coupling_bound} {
  check_coupling [dict get $coupling_factor max] [dict get $coupling_factor min]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated ""
set partial ""
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$name eq "" || $section eq "partial"} {
    continue
  } elseif {$section eq "unannotated"} {
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  } else {
    fail "unread line in the annotation report: $line"
  }
}
if {$unannotated eq "" || $partial eq "" || $listed != $unannotated} {
  fail "the annotation report gives no counts, or lists $listed of $unannotated unannotated drivers"
}

# A boundary net joins the top's parasitics to the partition's. The timer
# counts it as annotated when either level has it, so each net that crosses
# a partition pin is looked for in both files.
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

set top_nets [spef_nets $top_spef]
set part_nets [spef_nets $part_spef]
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner eq "" || ![llength [get_pins -quiet -of_objects $inner]]} continue
    if {![dict exists $part_nets $port]} {
      lappend boundary "$port in the partition"
    }
    set outer [get_nets -quiet -of_objects $pin]
    set leaves 0
    foreach other [get_pins -quiet -of_objects $outer] {
      if {![get_property $other is_hierarchical]} {
        incr leaves
      }
    }
    if {$leaves && ![dict exists $top_nets [get_full_name $outer]]} {
      lappend boundary "$instance/$port in the top"
    }
  }
}

puts [format "%s %s parasitics: %d warnings from read_spef, %d of %d unannotated drivers with loads, %d partially annotated drivers, %d boundary nets missing" \
  $label $case $spef_warnings [llength $loaded] $unannotated $partial [llength $boundary]]
if {[llength $loaded] || [llength $boundary]} {
  puts "$label $case unannotated: [lrange [concat $loaded $boundary] 0 9]"
}
if {$spef_warnings > 0 || [llength $loaded] > 0 || $partial > 0 || [llength $boundary] > 0} {
  puts "$label FAIL $case parasitics"
  set failed 1
}
