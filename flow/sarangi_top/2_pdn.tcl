source flow/common/setup.tcl
open_checkpoint 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap {extension -extend_to_boundary}} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] {*}$extension
}

# CORE GRID
# Rails and M5/M6 straps stop at the partitions, which carry their own. M7
# runs over everything and lands on the partitions' M6 pins, and the M8/M9
# mesh feeds it from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M5 straps end at the core. Carried on to the south edge they hem in the pins
# there, which are on M5 too, and the router left spacing faults beside them.
add_straps core M5 $strap_m5 {}
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 keep the vias to the spacing that the rule deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
  -halo $partition_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
define_pdn_grid -name sram -macro -cells [list $context_sram $seed_sram] -voltage_domains CORE \
  -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 2_pdn
