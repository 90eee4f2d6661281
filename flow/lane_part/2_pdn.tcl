source flow/common/setup.tcl
open_checkpoint 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps end at the core. Carried on to the south edge they hem in the pins
# there, which are on M5 too, and the router left spacing faults beside them.
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] \
  -spacing [dict get $strap_m6 spacing] -pitch [dict get $strap_m6 pitch] \
  -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supply on M4, so the M5 straps that cross them take it down.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list [lindex $sram_halo 0] [lindex $sram_halo 1] [lindex $sram_halo 0] [lindex $sram_halo 1]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 2_pdn
