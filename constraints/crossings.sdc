# ============================================================================
# crossings.sdc  Register port crossing and asynchronous resets
# ============================================================================

# Every crossing is bounded by one core clock period, measured from the
# launching register's pin, and has no hold check.
set crossing_bound 13.333

# ----------------------------------------------------------------------------
# Register port, reg_clk to clk
# ----------------------------------------------------------------------------
set request_held     [get_cells u_register_port/req_held*]
set request_first    [get_cells u_register_port/u_request_synchronizer/first_stage*]
set held_fields      [get_cells {u_register_port/core_we* u_register_port/core_addr* u_register_port/core_wdata*}]

# Request level into its synchronizer, whose first stage may resolve late
set_max_delay $crossing_bound -ignore_clock_latency -from $request_held -to $request_first
set_false_path -hold -from $request_held -to $request_first

# The fields are loaded at the reg_clk edge that raises req_held. The first
# synchronizer stage takes the request at a clk edge no earlier than that
# one, the second stage one period later, and the core reads the fields in
# the cycle after that, so they settle at least two core periods before they
# are read. The bound of one period leaves the second period as margin. The
# fields then stay unchanged until the core has seen the request fall, which
# the testbench asserts in every run.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port, clk to reg_clk
# ----------------------------------------------------------------------------
set acknowledge      [get_cells u_control_registers/core_ack*]
set acknowledge_first [get_cells u_register_port/u_acknowledge_synchronizer/first_stage*]
set read_data        [get_cells u_control_registers/core_rdata*]

# Acknowledge level into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_first
set_false_path -hold -from $acknowledge -to $acknowledge_first

# The read data register is loaded with the acknowledge and holds until the
# request falls, two reg_clk cycles before reg_rdata takes it
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
