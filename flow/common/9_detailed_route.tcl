source flow/common/setup.tcl
open_checkpoint 8_global_route
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/9_route_drc.rpt -verbose 1

# Every marker left by the router fails the stage.
set markers 0
if {[file exists $build/9_route_drc.rpt]} {
  set report [open $build/9_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "ROUTE $markers router markers"
if {$markers} {
  error "detailed routing left $markers markers, listed in $build/9_route_drc.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_checkpoint 9_detailed_route
