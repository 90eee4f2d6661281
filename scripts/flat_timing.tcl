# Flat timing of the assembled design: the top's netlist with the routed
# partition's netlist in each of its four instances, each level with its own
# extracted parasitics.
set corner $::env(CORNER)
set mode $::env(MODE)
set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
# The sign-off runs of the two levels, by folder name (the ECO'd design has its own).
set part_run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "lane_part"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "sarangi_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
set partitions {u_part0 u_part1 u_part2 u_part3}

proc need {path} {
  if {![file readable $path]} {
    puts "FLAT ERROR missing $path"
    exit 2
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

# NETLISTS AND PARASITICS
read_verilog [need $out/$part_run/layout/final.v]
read_verilog [need $out/$top_run/layout/final.v]
link_design sarangi_top

set ::clock_tree_built 1
set sdc [dict get {func constraints/sarangi_top.sdc shift constraints/sarangi_top_shift.sdc} $mode]
set ::env(SIGNOFF_MODE) $mode
read_sdc [need $sdc]
set_propagated_clock [all_clocks]

read_spef [need $out/$top_run/parasitics/$corner_tag.spef]
foreach instance $partitions {
  read_spef -path $instance [need $out/$part_run/parasitics/$corner_tag.spef]
}

# REPORTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns

# Paths that cross a partition's boundary, from the top into it and back.
foreach instance $partitions {
  report_checks -path_delay max -through [get_pins $instance/*] -group_path_count 1
  report_checks -path_delay min -through [get_pins $instance/*] -group_path_count 1
}

set failed 0
if {$corner eq "slow"} {
  puts [format "FLAT %s %s setup %.1f ps" $mode $corner [expr {$setup * 1e12}]]
  if {$setup < 0} {
    set failed 1
  }
}
puts [format "FLAT %s %s hold %.1f ps" $mode $corner [expr {$hold * 1e12}]]
if {$hold < 0} {
  set failed 1
}
exit $failed
