source flow/common/setup.tcl
open_checkpoint 7_cts
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# NOISE SCREEN
# A trial route of the built tree's placement, with the clock nets' rule
# alone, finds the nets that need the double-spacing rule against crosstalk
# glitches: it is routed, extracted with every coupling kept and screened
# (flow/common/noise_screen.py). The next stage starts again from the tree
# and gives the listed nets the rule ahead of its first global route. Nothing
# of this route is kept but its list of nets, each net's screened peak and the
# drivers' transitions: its database and extraction would take 400 MB of the
# build for nothing that a later step reads.
# The screen runs at the fast corner alone (CORNER=fast), where the holding
# resistances and the aggressors' transitions are smallest and the bound
# fails on about as many nets as at the slow one.
rule_clock_nets
global_route -verbose -congestion_report_file $build/7_noise_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
write_spef $build/7_noise.spef
read_spef $build/7_noise.spef

# Each driver's fastest transition on these parasitics, and the nets that
# take the stricter threshold.
set channel [open $build/7_noise_transitions.txt w]
puts $channel "# driver net fastest rise and fall transition (ps) at $corner"
foreach object [concat [get_ports -filter "direction == input"] [get_pins -hierarchical -filter "direction == output"]] {
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && $net ne "NULL"} {
    set slews [list [get_property $object slew_min_rise] [get_property $object slew_min_fall]]
    puts $channel "[get_full_name $object] [get_full_name $net] [join $slews]"
  }
}
close $channel
set channel [open $build/7_noise_strict.txt w]
puts $channel "# nets that take the stricter threshold"
foreach name [dict keys [strict_nets]] {
  puts $channel $name
}
close $channel

exec python3 flow/common/noise_screen.py --spef $build/7_noise.spef \
  --transitions $build/7_noise_transitions.txt --strict $build/7_noise_strict.txt \
  --liberty-dir $platform/lib/NLDM --thresholds scripts/glitch/noise_thresholds.toml \
  --corner [dict get {slow SS fast FF typical TT} $corner] --margin $noise_screen_margin --strict-margin $noise_strict_margin \
  {*}[concat {*}[lmap block $block_masters {list --block $block $noise_block_driver}]] \
  --output $build/7_noise_nets.tmp --dump $build/7_noise_peaks.txt >@ stdout 2>@ stderr
file delete $build/7_noise.spef
file rename -force $build/7_noise_nets.tmp $build/7_noise_nets.txt
