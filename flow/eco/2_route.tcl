# ECO 2: DETAILED ROUTE
# Routes in detail the nets that the patch left with global routes only. Wires
# that stand are loaded and kept, though the router may move a neighbour to
# make way. The new cells' gaps are filled after the repair (stage 3).

source flow/eco/setup.tcl
open_eco_checkpoint 1_patch

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/2_route_drc.rpt -verbose 1

# Every marker left by the router fails the stage.
set markers 0
if {[file exists $build/2_route_drc.rpt]} {
  set report [open $build/2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "ROUTE $markers router markers"
if {$markers} {
  error "detailed routing left $markers markers, listed in $build/2_route_drc.rpt"
}
check_placement

save_checkpoint 2_route
