set label FAULT
set corner slow
set mode func
set case "func slow"
source scripts/flat_design.tcl
set netlist $out/$top_run/layout/final.v
set weak_buffer HB1xp67_ASAP7_75t_R

# PATHS
# Setup paths through the partitions' pins, worst first. The registers on
# both sides of a partition pin keep over 300 ps since the port budgets took
# their margins, and one weak buffer on such a path breaks nothing, so the
# fault is not tied to one kind of path: each candidate's buffers of the top
# are swapped in the loaded design and timed, and the first whose swap makes
# the design's worst setup slack negative is taken.
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins -quiet $instance/*] {
    lappend boundary $pin
  }
}
if {![llength $boundary]} {
  fail "no partition pins"
}
set path_ends [find_timing_paths -path_delay max -through $boundary \
  -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
  fail "no setup path through a partition pin"
}

# BUFFERS
# The path's pins run from the endpoint back through the startpoint to the
# clock source; the top's buffers of the data part are those before the
# startpoint and outside the partitions.
proc top_buffers {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set buffers {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      break
    }
    if {[string match u_part* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] && [get_full_name $cell] ni $buffers} {
      lappend buffers [get_full_name $cell]
    }
  }
  return $buffers
}

set chosen {}
set tried 0
foreach path_end $path_ends {
  set buffers [top_buffers $path_end]
  if {![llength $buffers]} {
    continue
  }
  incr tried
  set slack [expr {[$path_end slack] * 1e12}]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set masters [lmap cell $buffers {get_property [get_cells $cell] ref_name}]
  foreach cell $buffers {
    replace_cell [get_cells $cell] $weak_buffer
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  foreach cell $buffers master $masters {
    replace_cell [get_cells $cell] $master
  }
  if {$worst < 0} {
    set chosen $buffers
    puts [format "FAULT path to %s, slack %.1f ps, %d buffers in the top: %s; worst setup slack with them swapped %.1f ps (trial %d)" \
      $endpoint $slack [llength $buffers] $buffers $worst $tried]
    break
  }
}
if {![llength $chosen]} {
  fail "no swap of the top's buffers on $tried paths through a partition pin breaks setup"
}

# NETLIST
# An escaped name stands in the netlist with its backslash.
set names [lmap cell $chosen {expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $cell] ? $cell : "\\$cell"}}]
puts [exec python3 tests/cases/swap_cells.py $netlist $weak_buffer {*}$names]
