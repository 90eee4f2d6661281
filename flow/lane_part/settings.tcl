# LIBRARIES
set threshold_flavors {R L}
set macro_masters {fakeram_256x64}
set block_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DFFASRHQN*}

# FLOORPLAN
set core_utilization 54.0
set repair_growth 1.10      ;# clock tree and repair, on top of the scan netlist
set core_aspect 1.9         ;# height over width
set frozen_rows 601         ;# outline frozen at RTL freeze, die 87.480 x 164.430 um
set frozen_sites 1580
set core_margin 1.08
set sram_master fakeram_256x64
set sram_halo {2.16 1.08}   ;# x toward the lanes, y below the columns

set tap_distance 25.0        ;# kit rule is 30 um to the nearest tap

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_groups {
  {sin_*}
  {clk rst_n part_id* ctx_* su_* scan_*}
  {sout_*}
}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# POWER
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.51}
set power_pin_layer M6

# PLACEMENT
set place_density 0.62

# SCAN
source flow/common/package.tcl
set scan_domains [list clk [package_value PART_SCAN_CHAINS]]
set scan_first_port 0
set scan_chain_limit 1200
set reset_sync_cells {}
set sync_first_stage_cells {}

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

# SCAN ORDER
# The chains are reordered by clock arrival once the tree stands.
set scan_order_window 200        ;# flops of the old order a step may choose from
set scan_order_share_weight 4.0  ;# um of scan wire that 1 ps of clock share is worth
set scan_order_skip_weight 0.02  ;# um for each flop skipped ahead in the old order
set scan_order_late_share 10.0   ;# ps, steps reported as late

# TIMING REPAIR
set setup_margin 10.0        ;# ps
set hold_margin 5.0         ;# ps, for flat timing at the top
set coupling_share 0.48     ;# coupling, 48% of the extracted wire capacitance (release 1.1)
set hold_after_route_only 1  ;# hold cells 1,970 with the earlier passes, 1,670 without

# FILL
# Each threshold flavor has its own implant, so each needs its own fillers.
set fill_cells {}
foreach vt $threshold_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# NOISE SCREEN (flow/common/7_noise.tcl)
# The partition takes no noise rule, so both shares are out of reach. With
# the rule on the 1,840 nets that the screen lists at the threshold its count
# over the peak-noise bound fell from 1,618 to 790 (run r22), but the
# rounding ECO then rerouted 2,438 nets against its goal of 700, and 1,063
# with the rule on 431 nets (1.6 of the threshold), against 663 without it:
# the router clears its way around the patch through the spaced wires.
set noise_strict_ports {scan_en rst_n}
set noise_screen_margin inf
set noise_strict_margin inf
