# LIBRARIES
set threshold_flavors {R L}
set macro_masters {fakeram_256x128 fakeram7_256x32}
set block_masters {lane_part}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DFFASRHQN*}

# FLOORPLAN
set partition_master lane_part
set channel_width 12.0
set strip_height 50.0
set west_column_width 25.0
set east_column_width 15.0
set core_margin 2.16
set context_sram fakeram_256x128
set seed_sram fakeram7_256x32
set macro_halo {2.16 1.08}
set partition_halo {1.08 1.08}
set block_grid 0.576          ;# common pitch of the M3 to M7 tracks
set west_column_cells {u_sequencer.* u_ahb.* u_regs.*}

set tap_distance 25.0        ;# kit rule is 30 um to the nearest tap

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set ahb_ports {ahb_*}
set irq_ports {irq}
set ingress_ports {in_*}
set clock_ports {core_clk core_rst_n fab_clk fab_rst_n}
set egress_ports {out_*}
set scan_ports {scan_*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.51}
set strap_m7 {width 0.544 spacing 0.416 pitch 10.8 offset 1.0}
set strap_m8 {width 1.6 spacing 2.4 pitch 25.0 offset 2.0}
set strap_m9 {width 1.6 spacing 2.4 pitch 25.0 offset 2.0}
set power_pin_layer M9

# PLACEMENT
set place_density 0.62

# SCAN
source flow/common/package.tcl
set scan_domains [list core_clk [package_value TOP_CORE_CHAINS] fab_clk [package_value TOP_FAB_CHAINS]]
set scan_first_port [expr {[package_value PARTS] * [package_value PART_SCAN_CHAINS]}]
set scan_chain_limit 1200
set reset_sync_cells {*_reset.stages*}
set sync_first_stage_cells {*_sync.meta*}

# CLOCK TREE
set macro_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30.0      ;# ps
set clock_cluster_size 24
set macro_clock_buffer BUFx4f_ASAP7_75t_L
set macro_clock_offset 3.0   ;# um from the pin toward the core
set macro_clock_candidates 8

# TIMING REPAIR
set setup_margin 10.0        ;# ps
set hold_margin 5.0          ;# ps

# FILL
# Each threshold flavor has its own implant, so each needs its own fillers.
set fill_cells {}
foreach vt $threshold_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
