# CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Shift is off in functional mode, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The delays of each group below are measured on the flat routed design and
# stand in the file that scripts/port_budgets.tcl generates.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# south edge: stream, context and shared units
set south_inputs [get_ports {rst_n part_id* sin_valid sin_data* sout_credit ctx_valid ctx_word* su_credit* su_rsp_*}]
set south_outputs [get_ports {sin_credit sout_valid sout_data* ctx_done su_req_*}]

# west and east edges: neighbour links
set link_inputs [get_ports {west_in_valid west_in_data* west_out_ready east_in_valid east_in_data* east_out_ready}]
set link_outputs [get_ports {west_in_ready west_out_valid west_out_data* east_in_ready east_out_valid east_out_data*}]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# measured budgets
source constraints/lane_part_budgets.sdc
