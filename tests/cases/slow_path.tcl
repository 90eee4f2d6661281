set label FAULT
set corner slow
set mode func
set case "func slow"
source scripts/flat_design.tcl
set netlist $out/$top_run/layout/final.v
set weak_buffer HB1xp67_ASAP7_75t_R

# PATHS
# Setup paths from registers of u_part3, out through its output pins, into
# the registers of the top's own logic, worst first. Paths into the
# shared-unit pool alone were taken once; since the pool's requests lost
# their hold padding, the worst of them keeps over 400 ps and one weak
# buffer no longer breaks it.
set top_registers {}
foreach register [all_registers -cells] {
  if {![string match u_part* [get_full_name $register]]} {
    lappend top_registers $register
  }
}
if {![llength $top_registers]} {
  fail "no registers of the top's own logic"
}
set outputs [get_pins -quiet u_part3/* -filter "direction == output"]
if {![llength $outputs]} {
  fail "no output pins on u_part3"
}
set path_ends [find_timing_paths -path_delay max -through $outputs -to $top_registers \
  -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]

# BUFFERS
# The path's pins run from the endpoint back to the clock source, so the top's
# part of the data path ends at the first pin inside the partition.
set chosen {}
foreach path_end $path_ends {
  set buffers {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string match u_part3/* $name]} {
      break
    }
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] && [get_full_name $cell] ni $buffers} {
      lappend buffers [get_full_name $cell]
    }
  }
  if {[llength $buffers]} {
    set chosen $buffers
    puts [format "FAULT path to %s, slack %.1f ps, %d buffers in the top: %s" \
      [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}] [llength $buffers] $buffers]
    break
  }
}
if {![llength $chosen]} {
  fail "no path from u_part3 into the top passes a buffer of the top"
}

# NETLIST
# An escaped name stands in the netlist with its backslash.
set names [lmap cell $chosen {expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $cell] ? $cell : "\\$cell"}}]
puts [exec python3 tests/cases/swap_cells.py $netlist $weak_buffer {*}$names]
