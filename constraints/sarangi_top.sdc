# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The context and seed macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# TEST CONTROLS
# Functional mode holds scan_mode low, which selects the reset synchronizers, and
# scan_en low, so that clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# core_clk and fab_clk are asynchronous. Every crossing is a two-flop synchronizer
# or data held steady under a synchronized handshake, so each path is bounded to
# one core_clk period and not timed against the other clock's edges.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 1000
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in
# their own domain, so the pin only needs a bounded delay to the synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] 1000
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
# ahb_hreadyout, ahb_hresp and irq follow a fabric reset at once, through the
# synchronizer's asynchronous clear, because the bus must be released in reset
# with or without fab_clk. That assertion has no relation to fab_clk, and the
# testbench checks the outputs before the next fab_clk edge. Their release is
# timed from the synchronizer's clock.
set_false_path -from [get_ports fab_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp irq}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# ingress and egress streams
set stream_inputs [get_ports {in_valid in_data* out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data*}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-Lite register port and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan: the last chain belongs to the fabric domain, every other one to the core
set fab_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs [get_ports {scan_mode scan_en}]
set core_scan_outputs {}
for {set chain 0} {$chain < $fab_chain} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 400 [get_ports "scan_in\[$fab_chain\]"]
set_input_delay {*}$fab_outside -min 0 [get_ports "scan_in\[$fab_chain\]"]
set_output_delay {*}$fab_outside -max 450 [get_ports "scan_out\[$fab_chain\]"]
set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$fab_chain\]"]
