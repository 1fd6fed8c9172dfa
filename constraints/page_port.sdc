# PAGE PORT (clk_core, west edge)
set page_inputs [get_ports {page_tdata[*] page_tvalid page_tlast}]
set page_outputs [get_ports page_tready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $page_inputs
set_load 5 $page_outputs

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 $page_inputs
set_input_delay {*}$outside -min 0 $page_inputs
set_output_delay {*}$outside -max 400 $page_outputs
set_output_delay {*}$outside -min 0 $page_outputs
