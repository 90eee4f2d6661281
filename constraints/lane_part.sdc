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

source constraints/lane_part_ports.sdc

# measured budgets
source constraints/lane_part_budgets.sdc
