set level [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$level ni {lane_part sarangi_top} || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl lane_part|sarangi_top SOURCES.."
}
set out build/$level
file mkdir $out
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# LIBRARIES
# Standard cells first, because the first library sets the time unit (ps). SLVT is
# left to the layout's repair, since its share of the cells is capped.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT} {
  lappend libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The SRAM views are typical only. The constraints derate them by 10%.
if {$level eq "lane_part"} {
  set macros {fakeram_256x64}
  set boxes {}
} else {
  set macros {fakeram_256x128 fakeram7_256x32}
  set boxes {lane_part}
}
foreach macro $macros { lappend libs $nldm/$macro.lib }
foreach lib $libs { read_liberty $lib }

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN to be swappable.
# The rest follows the layout platform's own list.
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# REGISTERS
# Keep every register by name and polarity, so that the netlist pairs register by
# register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $level]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Writeback stage 1 registers the guard and sticky bits and rnd_even for the
# rounding change to come. Nothing reads them yet, and only dont_touch keeps an
# unread register.
if {$level eq "lane_part"} {
  set writeback [get_cells {*.wb1_guard_* *.wb1_sticky_* *.wb1_rnd_even_q*}]
  if {![llength $writeback]} { error "no writeback guard, sticky or rnd_even register to keep" }
  set_dont_touch $writeback
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
report_results

# OUTPUTS
write_netlist $out/synth.v
file copy -force constraints/$level.sdc $out/synth.sdc
write_register_record $out/synth_registers.tsv
set channel [open $out/synth.libs w]
puts $channel [join $libs \n]
close $channel

# Every guard, sticky and rnd_even register must be in the netlist, or the rounding
# change has nothing to build on.
if {$level eq "lane_part"} {
  set writeback_pattern {wb1_(guard|sticky)_(real|imag)_q|wb1_rnd_even_q}
  set channel [open $out/synth_registers.tsv]
  set found 0
  set lost {}
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] name fate
    if {![regexp $writeback_pattern $name]} continue
    incr found
    if {$fate ne "kept"} { lappend lost "$name ($fate)" }
  }
  close $channel
  if {!$found || [llength $lost]} {
    file delete $out/synth.v
    error "writeback registers lost: [expr {$found ? [join $lost {, }] : {none found}}]"
  }
  puts "writeback registers kept: $found"
}
