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

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [need [dict get {func constraints/sarangi_top.sdc shift constraints/sarangi_top_shift.sdc} $mode]]
set_propagated_clock [all_clocks]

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

set spef_warnings [read_counted [need $out/$top_run/parasitics/$corner_tag.spef]]
foreach instance $partitions {
  incr spef_warnings [read_counted -path $instance [need $out/$part_run/parasitics/$corner_tag.spef]]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated ""
set partial ""
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    incr listed
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded [string trim $line]
    }
  } elseif {$section ne "partial"} {
    fail "unread line in the annotation report: $line"
  }
}
if {$unannotated eq "" || $partial eq "" || $listed != $unannotated} {
  fail "the annotation report gives no counts, or lists $listed of $unannotated unannotated drivers"
}
puts [format "%s %s parasitics: %d warnings from read_spef, %d of %d unannotated drivers with loads, %d partially annotated drivers" \
  $label $case $spef_warnings [llength $loaded] $unannotated $partial]
if {[llength $loaded]} {
  puts "$label $case unannotated: [lrange $loaded 0 9]"
}
if {$spef_warnings > 0 || [llength $loaded] > 0 || $partial > 0} {
  puts "$label FAIL $case parasitics"
  set failed 1
}
