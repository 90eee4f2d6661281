set label XTALK
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set case "$level $mode $corner"
set path_limit 20       ;# failing paths described, worst first
set net_limit 3         ;# nets of a path, by delay added
set aggressor_limit 3   ;# aggressors of a net, by coupling

# DESIGN
# The flat design comes with its own checks of the netlists and parasitics.
# A level alone is loaded here with the same checks, the top with the
# partition's timing views in its four instances.
if {$level eq "flat"} {
  set ::env(COUPLING_BOUND) 1
  source scripts/flat_design.tcl
  if {$failed} {
    fail "$case parasitics do not match the netlists"
  }
  set spef_files [list [list $top_spef]]
  foreach instance $partitions {
    lappend spef_files [list -path $instance $part_spef]
  }
} else {
  set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
  set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
  set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
  set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/lane_part"}]
  set run [dict get [list lane_part $part_run sarangi_top $top_run] $level]
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]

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

  proc read_counted {args} {
    with_output_to_variable text {read_spef {*}$args}
    puts -nonewline $text
    return [regexp -all -line {^\[(WARNING|ERROR)} $text]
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
  if {$level eq "sarangi_top"} {
    read_liberty [need $part_views/lane_part_$corner.lib]
  }

  # NETLIST
  read_verilog [need $out/$run/layout/final.v]
  link_design $level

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

  # CONSTRAINTS
  # The port budgets take as reference the register nearest the mean clock
  # arrival when the constraints are read. Sign-off reads the parasitics
  # first, as extracted, and so does this run. Read the other way round, the
  # top's inputs were timed against another register, up to 5 ps off sign-off.
  set spef [need $out/$run/parasitics/$corner_tag.spef]
  set spef_warnings [read_counted $spef]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc [need constraints/$level[dict get {func "" shift _shift} $mode].sdc]
  set_propagated_clock [all_clocks]

  # PARASITICS
  # As in the flat design, a warning of read_spef, a partly annotated driver
  # or an unannotated one with loads stops the run.
  source scripts/coupling.tcl
  set spef_files [list [list $spef]]
  foreach reading $coupling_reads {
    incr spef_warnings [read_counted {*}$reading $spef]
  }
  check_coupling [dict get $coupling_factor max] [dict get $coupling_factor min]

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
          [string trimleft $annotation] -> unannotated listing partial]} {
    fail "unread annotation report"
  }
  set loaded {}
  set listed 0
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq ""} continue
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
  }
  puts [format "%s %s parasitics: %d warnings from read_spef, %d of %d unannotated drivers with loads, %d partially annotated drivers" \
    $label $case $spef_warnings [llength $loaded] $unannotated $partial]
  if {$listed != $unannotated} {
    fail "the annotation report lists $listed of $unannotated unannotated drivers"
  }
  if {$spef_warnings || [llength $loaded] || $partial} {
    fail "$case parasitics do not match the netlist, unannotated: [lrange $loaded 0 9]"
  }
}

# RESULTS
# Every result line goes to the log and to the run's report.
set results {}
proc say {line} {
  puts $line
  lappend ::results $line
}

set check [dict get {max setup min hold} $bound_side]
set sign [dict get {max 1 min -1} $bound_side]

proc worst_ps {} {
  return [expr {[sta::worst_slack_cmd $::bound_side] * 1e12}]
}

# A path as the driver pins of its stages, each with its arcs (the driver's
# own arc and the wire to the next pin, as from, to and transition) and the
# nets on the stage, which at a partition pin are two.
proc path_stages {end} {
  set stages {}
  set nets {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set transition [dict get {^ rise v fall} [$point edge]]
    if {$previous ne ""} {
      set edges [get_timing_edges -from $previous -to $pin]
      if {![llength $edges]} {
        fail "no timing edge from [get_full_name $previous] to [get_full_name $pin]"
      }
      set wire [expr {[lindex [get_property [lindex $edges 0] full_name] end] eq "wire"}]
      set driver [get_full_name [expr {$wire ? $previous : $pin}]]
      dict lappend stages $driver [list $previous $pin $transition]
      foreach net_pin [expr {$wire ? [list $previous $pin] : [list $pin]}] {
        set net [get_nets -quiet -of_objects $net_pin]
        if {$net ne "" && (![dict exists $nets $driver] || $net ni [dict get $nets $driver])} {
          dict lappend nets $driver $net
        }
      }
    }
    set previous $pin
  }
  return [list $stages $nets]
}

# The delay of a stage's arcs on the bounded side, before derates. A cell
# with conditional arcs has several edges between two pins, of which the
# timer takes the latest on the late side and the earliest on the early one.
proc stage_delay {arcs} {
  set total 0.0
  foreach arc $arcs {
    lassign $arc from to transition
    set delays [lmap edge [get_timing_edges -from $from -to $to] {
      get_property $edge delay_${::bound_side}_$transition
    }]
    set total [expr {$total + [tcl::mathfunc::$::bound_side {*}$delays]}]
  }
  return $total
}

# The arrival at the startpoint, which holds the launch clock's latency (at
# an input, that of its reference pin), the capture clock's latency and the
# setup or hold time, in ps.
proc path_times {end} {
  set launch [get_property [lindex [get_property $end points] 0] arrival]
  return [list $launch [expr {[$end target_clk_delay] * 1e12}] [expr {[$end margin] * 1e12}]]
}

# BOUND
set bound [worst_ps]
set bound_failing [sta::endpoint_violation_count $bound_side]
set ends [find_timing_paths -path_delay $bound_side -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
if {![llength $ends]} {
  set ends [find_timing_paths -path_delay $bound_side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
}
set ends [lrange $ends 0 $path_limit-1]
set described {}
foreach end $ends {
  lassign [path_stages $end] stages nets
  dict for {driver arcs} $stages {
    dict set stages $driver [list $arcs [stage_delay $arcs]]
  }
  set transition [dict get {^ rise v fall} [$end end_transition]]
  lappend described [list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack] \
    $stages $nets $transition [lindex [dict keys $stages] end] [path_times $end]]
}
report_checks -path_delay $bound_side -group_path_count 3 -format full_clock_expanded -fields {cap slew}

# NOMINAL
# The bounded side is read again as extracted, and the same arcs are timed
# once more, so that each stage's added delay is its own.
set spef_warnings 0
foreach file $spef_files {
  incr spef_warnings [read_counted -$bound_side -coupling_reduction_factor 1 -keep_capacitive_coupling {*}$file]
}
if {$spef_warnings} {
  fail "$spef_warnings warnings from read_spef at the nominal reading"
}
check_coupling 1 1
set nominal [worst_ps]
set nominal_failing [sta::endpoint_violation_count $bound_side]

# VERDICT
say [format "XTALK %s %s %.1f ps" $case $check $bound]
say [format "XTALK %s nominal %s %.1f ps" $case $check $nominal]
say "XTALK $case failing endpoints $bound_failing (nominal $nominal_failing)"

set index 0
foreach path $described {
  lassign $path start finish slack stages nets transition last times
  incr index

  # The same pair of pins at nominal. The setup or hold time follows the
  # slew at the endpoint, so its change goes to the last stage.
  set nominal_end [find_timing_paths -path_delay $bound_side -from $start -${transition}_to $finish -group_path_count 1]
  if {![llength $nominal_end]} {
    fail "no path at nominal from [get_full_name $start] to [get_full_name $finish]"
  }
  lassign [lmap bound_time $times nominal_time [path_times $nominal_end] {expr {$bound_time - $nominal_time}}] \
    launch_added capture_added check_added
  set clock_added [expr {$sign * ($launch_added - $capture_added)}]
  say [format "XTALK PATH %d %.1f ps (nominal %.1f ps) from %s to %s, clocks cost %.1f ps, %s time %.1f ps" \
    $index $slack [get_property $nominal_end slack] [get_full_name $start] [get_full_name $finish] \
    $clock_added $check $check_added]

  set added {}
  dict for {driver stage} $stages {
    lassign $stage arcs delay
    set stage_added [expr {$sign * ($delay - [stage_delay $arcs])}]
    if {$driver eq $last} {
      set stage_added [expr {$stage_added + $check_added}]
    }
    lappend added [list $driver $stage_added]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $added] 0 $net_limit-1] {
    lassign $entry driver delay
    if {$delay < 0.1} break
    foreach net [dict get $nets $driver] {
      lassign [net_coupling_pairs $bound_side $net] wire coupled unnamed aggressors
      set strongest [lmap pair [lrange [lsort -real -decreasing -index 1 $aggressors] 0 $aggressor_limit-1] {join $pair " "}]
      if {![llength $strongest]} {
        set strongest none
      }
      say [format "XTALK   %s costs %.1f ps (driver %s), wire %.2f fF, coupled %.2f fF, unnamed %.2f fF: %s" \
        [get_full_name $net] $delay $driver $wire $coupled $unnamed [join $strongest ", "]]
    }
  }
}

set status 0
if {$bound < 0} {
  say "XTALK FAIL $case $check slack below 0"
  set status 1
}
if {[info exists ::env(COUPLED_REPORT)] && $::env(COUPLED_REPORT) ne ""} {
  set channel [open $::env(COUPLED_REPORT) w]
  puts $channel [join $results \n]
  close $channel
}
exit $status
