# south edge: stream, context and reset
set south_inputs [get_ports {rst_n part_id* sin_valid sin_data* sout_credit ctx_valid ctx_word*}]
set south_outputs [get_ports {sin_credit sout_valid sout_data* ctx_done}]

# south edge: shared units
set unit_inputs [get_ports {su_credit* su_rsp_*}]
set unit_outputs [get_ports su_req_*]

# west and east edges: neighbour links
set link_inputs [get_ports {west_in_valid west_in_data* west_out_ready east_in_valid east_in_data* east_out_ready}]
set link_outputs [get_ports {west_in_ready west_out_valid west_out_data* east_in_ready east_out_valid east_out_data*}]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
