set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build
source flow/$level/settings.tcl

# PDK VIEWS
# Stages after placement time the slow and the fast corner in one session
# (CORNERS), the earlier ones a single corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
}

foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  set corner_tag [dict get {slow SS fast FF typical TT} $library_corner]
  foreach vt $threshold_flavors {
    set suffix [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $suffix $corner_tag]
    }
  }

  # Only typical views of the SRAMs exist, so every corner times them with the one model.
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }

  # HARDENED BLOCKS
  # BLOCK_VIEW names another view of each block, such as its budget view.
  set view [expr {[info exists ::env(BLOCK_VIEW)] ? "_$::env(BLOCK_VIEW)" : ""}]
  foreach block $block_masters {
    read_liberty {*}$corner_option $::env(BUILD_DIR)/$block/${block}_$library_corner$view.lib
  }
}

set_thread_count $::env(NUM_THREADS)

# CHECKPOINTS
# From the clock tree on, the SDC measures port budgets from the built tree.
proc open_checkpoint {stage} {
  read_db $::build/$stage.odb
  set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
  read_sdc $::build/synth.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

proc save_checkpoint {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# ELECTRICAL REPAIR
# Function holds the scan enable low by case analysis, and a held net carries
# no slew, so the repair would not see the enable's buffer tree, which
# switches in shift. The case is lifted while the repair runs.
proc repair_electrical {args} {
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  repair_design {*}$args
  set_case_analysis 0 $enable
}

# COUPLING
# The estimates on global routes count no coupling, and sign-off reads the
# couplings as grounded capacitance at their extracted value. Setup repair
# on global routes also meets the delay bound under crosstalk, every coupling
# doubled: the share of coupling in each level's extracted wire capacitance
# (coupling_share, in the level's settings) raises every layer's capacitance
# from the platform's values. Hold is repaired as extracted on the estimates,
# and without couplings after detailed routing (9_detailed_route). Where a
# level sets hold_after_route_only, hold is repaired on the routed wires
# alone: the partition then took 1,670 hold cells where the estimates'
# passes had left 1,970, while the top took 1,400 more cells (runs of this
# flow).
proc scale_wire_capacitance {factor} {
  set channel [open $::platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers 0
  foreach line [split $text \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      incr layers
    }
  }
  if {!$layers} {
    error "no layer capacitance in $::platform/setRC.tcl"
  }
  estimate_parasitics -global_routing
}

proc repair_timing_coupled {} {
  scale_wire_capacitance [expr {1 + $::coupling_share}]
  repair_timing -setup -setup_margin $::setup_margin
  scale_wire_capacitance 1.0
  if {!$::hold_after_route_only} {
    repair_hold -hold_margin $::hold_margin
  }
}

# CLOCK NET RULE
# Under the delay bound the couplings of the launching clock's wires cost up
# to 45 ps of setup (the top's register tree at SS), and clock nets take the
# stricter noise threshold. Every clock net takes the tree's double-spacing
# rule, the nets at the registers too, which the tree builder leaves at the
# default spacing.
proc rule_clock_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if {$rule eq "NULL"} {
    error "the tree's non-default rule CTS_NDR_0 is missing"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "CLOCK RULE $count more clock nets take the double-spacing rule"
}

# HOLD REPAIR
# The kit's delay cells fall under the weak cells that layout leaves out, yet
# they give a hold path several times the delay of a buffer for their area.
# Hold repair alone may take them. They drive little, and on the top two of
# them ended on the context SRAM's address pins over the slew limit, so the
# electrical repair runs again behind them.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {args} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::dont_use_cells
  repair_electrical
}

# NOISE RULE (flow/common/noise_rule.tcl)
source flow/common/noise_rule.tcl
