# ============================================================================
# resets.sdc  Asynchronous reset inputs, functional mode
# ============================================================================

# Each reset asserts asynchronously and is released through its own
# two-stage synchronizer, so its input only needs a bound of one period of
# the synchronizer's clock to the clear pins, and no removal check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset_sync/*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync/*]

# Register port reset, bounded by one reg_clk period to its synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_port_reset_sync/*]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells u_port_reset_sync/*]
