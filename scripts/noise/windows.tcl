# Switching window of each driver of the flat design in one mode and corner:
# the four arrivals, the transitions, the clocks that launch it and whether
# case analysis holds it. WINDOW_FILE names the table.
set label NOISE
set corner $::env(CORNER)
set mode $::env(MODE)
set case "$mode $corner"
source scripts/flat_design.tcl
if {$failed} {
  puts "NOISE ERROR $case parasitics do not match the netlists"
  exit 2
}

set properties {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall
                slew_min_rise slew_min_fall slew_max_rise slew_max_fall}

proc driver_line {kind object} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return ""
  }
  set line [list $kind [get_full_name $object] [get_full_name $net]]
  foreach property $::properties {
    lappend line [get_property $object $property]
  }
  lappend line [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $object]] in {0 1}}]
  set clocks {}
  foreach clock [get_property $object clock_domains] {
    lappend clocks [get_name $clock]
  }
  lappend line [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
  return [join $line " "]
}

# TABLE
if {[catch {
  set channel [open $::env(WINDOW_FILE).tmp w]
  puts $channel "# $case, times in ps: kind name net [join $properties] constant clocks"
  foreach clock [all_clocks] {
    puts $channel "period [get_name $clock] [get_property $clock period]"
  }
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
  set clock_nets 0
  foreach net [sta::find_all_clk_nets] {
    puts $channel "clock [get_full_name $net]"
    incr clock_nets
  }
  close $channel
} problem]} {
  puts "NOISE ERROR $case windows not written: $problem"
  exit 2
}
file rename -force $::env(WINDOW_FILE).tmp $::env(WINDOW_FILE)
puts "NOISE $case $count drivers and $clock_nets clock nets written to $::env(WINDOW_FILE)"
