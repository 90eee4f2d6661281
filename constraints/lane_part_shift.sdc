# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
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
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The functional minimum delays hold in shift mode too: the scan enable
# changes neither the clocks nor the paths between the levels, and the timer
# still times the data inputs of the scan flip-flops. Every port keeps 3 ns
# for setup.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source constraints/lane_part_ports.sdc
source constraints/lane_part_budgets.sdc
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
