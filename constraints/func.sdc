# ============================================================================
# func.sdc  Functional mode, core and register clocks asynchronous
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

source constraints/boundary.sdc

# ----------------------------------------------------------------------------
# Sample interface, clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

set sample_inputs  [get_ports {rx_valid rx_i[*] rx_q[*]}]
set sample_outputs [get_ports {tx_valid tx_i[*] tx_q[*]}]
set_input_delay  {*}$core_outside -max 5.3 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 6.0 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# ----------------------------------------------------------------------------
# Register port, reg_clk
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_outside -max 18.0 $register_inputs
set_input_delay  {*}$port_outside -min 0.0  $register_inputs
set_output_delay {*}$port_outside -max 18.0 $register_outputs
set_output_delay {*}$port_outside -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Scan, 40% of the chain clock's period
# ----------------------------------------------------------------------------
set core_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 5.333 [concat $core_chain_inputs [get_ports scan_en]]
set_input_delay  {*}$core_outside -min 0.0   [concat $core_chain_inputs [get_ports scan_en]]
set_output_delay {*}$core_outside -max 5.333 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0   $core_chain_outputs

set_input_delay  {*}$port_outside -max 16.0 [get_ports scan_in[7]]
set_input_delay  {*}$port_outside -min 0.0  [get_ports scan_in[7]]
set_output_delay {*}$port_outside -max 16.0 [get_ports scan_out[7]]
set_output_delay {*}$port_outside -min 0.0  [get_ports scan_out[7]]

# scan_en is timed on clk. Its paths to chain 7's flops cross into reg_clk,
# so they are bounded like the register port's crossing, without hold.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 0.0  [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0  [get_ports rst_n]
set_input_delay {*}$port_outside -max 18.0 [get_ports reg_rst_n]
set_input_delay {*}$port_outside -min 0.0  [get_ports reg_rst_n]

source constraints/resets.sdc
source constraints/crossings.sdc
