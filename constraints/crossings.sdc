# RESET INPUTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_host_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_host [get_ports rst_host_n]

# rst_core_n is asynchronous and enters only the first stage of its own
# synchronizer on clk_core, so it is bounded to one core period and has no hold
# check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]

# rst_host_n is asynchronous and enters only its own synchronizer on clk_host.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_host_n]
# rst_host_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_host_n]

# GRAY POINTERS
# The write pointer is Gray coded, so one bit moves per write. Its skew into
# the host synchronizer is held under one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_fifo/u_write_sync/g_bit*.u_first/D}]
# The first stage of the write pointer synchronizer may go metastable by design.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_fifo/u_write_sync/g_bit*.u_first/D}]

# The read pointer is Gray coded and enters the core synchronizer.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_host] -to [get_pins {u_fifo/u_read_sync/g_bit*.u_first/D}]
# The first stage of the read pointer synchronizer may go metastable by design.
set_false_path -hold -from [get_clocks clk_host] -to [get_pins {u_fifo/u_read_sync/g_bit*.u_first/D}]

# RESET COPIES
# The flush handshake carries each side's reset state to the other through
# single-bit synchronizers: core_busy and flush_done to the host, and
# flush_request to the core.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_fifo/u_busy_sync/g_bit*.u_first/D u_fifo/u_done_sync/g_bit*.u_first/D}]
# The first stages of the busy and done synchronizers may go metastable by design.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_fifo/u_busy_sync/g_bit*.u_first/D u_fifo/u_done_sync/g_bit*.u_first/D}]

# flush_request enters the core synchronizer.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_host] -to [get_pins {u_fifo/u_request_sync/g_bit*.u_first/D}]
# The first stage of the request synchronizer may go metastable by design.
set_false_path -hold -from [get_clocks clk_host] -to [get_pins {u_fifo/u_request_sync/g_bit*.u_first/D}]

# LAST-FLAG COLUMN
# The host reads a last flag only at a row that the synchronized write pointer
# shows as written, two host cycles after the flag was written.
set_max_delay 889 -ignore_clock_latency -from [get_pins {u_fifo/last_flags*/CLK}] -to [get_clocks clk_host]
# A last flag is stable whenever the host reads it.
set_false_path -hold -from [get_pins {u_fifo/last_flags*/CLK}] -to [get_clocks clk_host]
