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

source flow/common/package.tcl

# The fabric's pin order, west to east, as the interface specification gives
# it. Bus bits run from bit 0 upward.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ahb_ports [concat ahb_hsel ahb_hready [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_haddr 32] [bus ahb_hwdata 32] \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set irq_ports {irq}
set ingress_ports [concat in_valid in_ready [bus in_data 128]]
set clock_ports {core_rst_n core_clk fab_clk fab_rst_n}
set clock_pin_pitch 1.5
set egress_ports [concat out_valid out_ready [bus out_data 128]]
set scan_ports {scan_mode scan_en}
set scan_chain_count [expr {[package_value PARTS] * [package_value PART_SCAN_CHAINS] + [package_value TOP_CORE_CHAINS] + [package_value TOP_FAB_CHAINS]}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.51}
set strap_m7 {width 0.544 spacing 0.416 pitch 10.8 offset 1.0}
# The M8 and M9 mesh starts 14.5 um in, so that a strap pair and a bump column
# stand over the east column. At an offset of 2 um the last pair fell 15 um
# short of the seed SRAMs, and their supply crossed that on M8 (2.7% drop).
set strap_m8 {width 1.6 spacing 2.4 pitch 25.0 offset 14.5}
set strap_m9 {width 1.6 spacing 2.4 pitch 25.0 offset 14.5}
set power_pin_layer M9

# PLACEMENT
set place_density 0.62

# SCAN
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
set block_clock_pin clk
set trunk_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}   ;# root, branch, leaf
set trunk_depth 3.0          ;# um from the partitions' south edge down to the trunk row
set trunk_pad_buffer BUFx4f_ASAP7_75t_L
set trunk_pad_pitch 0.6      ;# um between padding buffers
set trunk_pad_limit 12
# Leaf sizes that the trunk's balance after routing chooses from.
set trunk_balance_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set lead_retune_range 3     ;# padding counts tried again either side, on global routes and after routing
# Advance error at sign-off less its global-route estimate, in ps: pads -8 read
# +12.4 (SS) and -3.7 (FF) on global routes and +21.4 and +2.2 extracted (r11).
# With those offsets and the repair of r15, pads -8 read +8.3 and -4.2 on
# global routes and +20.0 and +4.0 extracted, 11.7 and 8.2 ps more (r15).
set lead_estimate_offset {slow 20.7 fast 14.1}

# SCAN ORDER
# The chains are reordered by clock arrival once the tree stands.
set scan_order_window 200        ;# flops of the old order a step may choose from
set scan_order_share_weight 4.0  ;# um of scan wire that 1 ps of clock share is worth
set scan_order_skip_weight 0.02  ;# um for each flop skipped ahead in the old order
set scan_order_late_share 10.0   ;# ps, steps reported as late

# TIMING REPAIR
set setup_margin 10.0        ;# ps
set hold_margin 5.0          ;# ps
# Under the delay bound the routed top's hold read 5.1 ps on the flow's
# extraction and 0.2 ps on sign-off's, which holds more coupling on the
# ingress data's input nets; flat it was -2.5 ps (run r22). With 12 ps kept in
# hand on the ingress data's paths alone, the path from scan_in[27] lost 48 ps
# without its couplings and read -2.9 ps (run r23). So the repair after
# routing keeps 12 ps in hand on the paths from the top's data inputs, and
# the flow's 5 ps on every other path; kept on every path, the 12 ps cost 609
# cells on the top of run r21's trial A.
set coupling_hold_ports {in_valid in_data* out_ready scan_in* ahb_*}
set coupling_hold_port_margin 12.0 ;# ps
# The routed top is repaired for setup under the bound to this margin on the
# flow's extraction: the flow's 10 ps and the most that the flow's extraction
# read a bound path better than sign-off's, 27.2 ps on the top of run r27's
# second layout (the seed table's read into a shared unit's row register;
# 11.4 ps on the worst path of run r26).
set coupling_setup_margin 38.0 ;# ps
# The scan inputs of the partitions' chains are timed at the partition's pin,
# and the flat bound on the path from scan_in[11] into u_part1's chain read
# 33.3 ps below the top's own (-37.8 against -4.5 ps, run r27's second
# layout): the couplings inside the partition up to the chain's first
# flip-flop, which the partition's view leaves out. The bound repairs time
# those inputs that much later (flow/sarangi_top/bound_repair.tcl).
set coupling_scan_input_allowance 34.0 ;# ps
set coupling_share 0.61     ;# coupling, 61% of the extracted wire capacitance (release 1.1)
set hold_after_route_only 0  ;# 1,400 more cells without the earlier passes

# PORT BUDGETS (flow/sarangi_top/port_budget_repair.tcl)
# The margins that the budget check asks of every budget, and the allowance
# on the outputs that reach the top's own ports: those are timed from the
# register nearest the mean clock arrival, which the top alone and the
# assembled design pick apart: 13.1 ps later in the top alone at SS on the
# top of run r22 (u_sequencer.ctx_word[100] against
# g_part[0].u_station.ctx_valid, run r23).
set budget_setup_margin 50.0  ;# ps
set budget_hold_margin 20.0   ;# ps
set budget_port_allowance 15.0 ;# ps
set budget_hold_cell HB1xp67_ASAP7_75t_R

# FILL
# Each threshold flavor has its own implant, so each needs its own fillers.
set fill_cells {}
foreach vt $threshold_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# NOISE SCREEN (flow/common/7_noise.tcl)
# The strip has room for the rule on few nets: with the 1,805 nets at 1.6 of
# the threshold its global routes overflowed, and with the 964 at 1.8 the
# routed top missed the delay bound by 21.5 ps after repair (run r21). Its
# data nets take the rule from twice the threshold, its stricter nets from
# the threshold.
set noise_strict_ports {scan_en core_rst_n fab_rst_n}
set noise_screen_margin 2.0
set noise_strict_margin 1.0
set noise_block_driver BUFx2_ASAP7_75t_R/Y   ;# the partition's outputs: BUFx2 and hold delay cells
