# ============================================================================
# shift.sdc  Scan shift mode, both chains' clocks at 20 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test conditions
# ----------------------------------------------------------------------------

# Shift selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

source constraints/boundary.sdc

# ----------------------------------------------------------------------------
# Ports, 40% of the 50 ns shift cycle
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

set core_inputs  [get_ports {rx_valid rx_i[*] rx_q[*] rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tx_valid tx_i[*] tx_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$core_outside -max 20.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs
set_input_delay  {*}$port_outside -max 20.0 $port_inputs
set_input_delay  {*}$port_outside -min 0.0  $port_inputs
set_output_delay {*}$port_outside -max 20.0 $port_outputs
set_output_delay {*}$port_outside -min 0.0  $port_outputs

source constraints/crossings.sdc
