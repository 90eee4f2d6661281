# Each driver of the flat design with its net and its fastest early
# transition over rise and fall, then the nets of the clock networks.
# SLEW_FILE names the table.
set label GLITCH
set corner $::env(CORNER)
set mode $::env(MODE)
set case "$mode $corner"
set keep_timer_defaults 1
source scripts/flat_design.tcl
if {$failed} {
  puts "GLITCH ERROR $case parasitics do not match the netlists"
  exit 2
}

# A driver held by case analysis has no transition of its own. The table
# marks it, so that the other mode can supply one.
proc driver_line {kind object} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return ""
  }
  set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $object]] in {0 1}}]
  return [format "%s %s %s %s %s %d" $kind [get_full_name $object] [get_full_name $net] \
    [get_property $object slew_min_rise] [get_property $object slew_min_fall] $constant]
}

set channel [open $::env(SLEW_FILE).tmp w]
puts $channel "# $case, transitions in ps"
set count 0
foreach port [get_ports -filter "direction == input"] {
  set line [driver_line port $port]
  if {$line ne ""} {
    puts $channel $line
    incr count
  }
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
  set line [driver_line pin $pin]
  if {$line ne ""} {
    puts $channel $line
    incr count
  }
}

set clocks 0
foreach net [sta::find_all_clk_nets] {
  puts $channel "clock [get_full_name $net]"
  incr clocks
}
close $channel
file rename -force $::env(SLEW_FILE).tmp $::env(SLEW_FILE)
puts "GLITCH $case $count drivers and $clocks clock nets written to $::env(SLEW_FILE)"
