source flow/common/setup.tcl

# The views are written without set_driving_cell, whose slow cell would
# otherwise be counted into every arc of the model.
set source [open $build/synth.sdc]
set target [open $build/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target

# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output times.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/abstract_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
