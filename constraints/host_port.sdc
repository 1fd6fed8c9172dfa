# HOST PORT (clk_host, east edge)
set host_inputs [get_ports host_tready]
set host_outputs [get_ports {host_tdata[*] host_tvalid host_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $host_inputs
set_load 10 $host_outputs

set outside [at_mean_arrival clk_host]
set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
