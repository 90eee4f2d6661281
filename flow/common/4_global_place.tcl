source flow/common/setup.tcl
open_checkpoint 3_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area
save_checkpoint 4_global_place
