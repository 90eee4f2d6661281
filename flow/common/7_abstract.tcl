source flow/common/setup.tcl

# The views are written without set_driving_cell, whose slow cell would
# otherwise be counted into every arc of the model.
set source [open $build/synth.sdc]
set target [open $build/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target

read_db $build/6_detail_place.odb
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
