set label FAULT
set corner slow
set mode func
set case "func slow"
source scripts/flat_design.tcl
set netlist $out/$top_run/layout/final.v
set weak_buffer HB1xp67_ASAP7_75t_R

# PATHS
# Setup paths from registers of u_part3, through its shared-unit
# request pins, into the registers of the pool.
set pool_registers {}
foreach register [all_registers -cells] {
  if {[string match u_pool.* [get_full_name $register]]} {
    lappend pool_registers $register
  }
}
if {![llength $pool_registers]} {
  fail "no registers of u_pool"
}
set requests [get_pins -quiet u_part3/su_req_*]
if {![llength $requests]} {
  fail "no shared-unit request pins on u_part3"
}
set path_ends [find_timing_paths -path_delay max -through $requests -to $pool_registers \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]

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
  fail "no path from u_part3 into u_pool passes a buffer of the top"
}

# NETLIST
# An escaped name stands in the netlist with its backslash.
set names [lmap cell $chosen {expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $cell] ? $cell : "\\$cell"}}]
puts [exec python3 tests/cases/swap_cells.py $netlist $weak_buffer {*}$names]
