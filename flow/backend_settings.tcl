# ============================================================================
# backend_settings.tcl  Settings for clock tree, routing and finishing
# ============================================================================

# Sourced after settings.tcl by every stage from the clock tree on

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer    sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size   20
set cts_cluster_diameter 60
set sram_clock_pins    {clk0 clk1}
set balance_cell       sky130_fd_sc_hd__clkbuf_2
set balance_tolerance  0.05
set clock_ports        {clk reg_clk}
set clock_port_buffer  sky130_fd_sc_hd__clkbuf_16

# Typical clock-pin slew is held to 150 ps at sign-off, and the slow corner
# runs about 1.6 times the typical. Clock pins over the lower sink limit
# get a local buffer, which leaves room for the routed wires.
set clock_max_slew     0.24
set clock_sink_slew    0.20
set clock_sink_buffer  sky130_fd_sc_hd__clkbuf_8

# Repair after the tree: setup at the slow corner, hold at the fast one
set cts_setup_margin   0.10
set cts_hold_margin    0.10
set hold_max_buffer_percent 30

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Extracted setup came out 0.15 ns below the global-route estimate on the
# lane multipliers, so repair aims that much higher
set route_setup_margin 0.20
set route_hold_margin  0.08
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin     30

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set route_end_iteration 64
set route_threads      12
set antenna_route_rounds 3

# A first pass to a dirty layout may stop the router early, with no antenna
# rounds. The sign-off's layout checks then count what is left.
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)]} {
  set route_end_iteration $::env(FLOW_ROUTE_ITERATIONS)
  set antenna_route_rounds 0
}

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set filler_cells       {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_rules         $platform_dir/fill.json

# Metal fill is implemented but left to the chip level: the sign-off decks
# read no fill, and on this die it adds about 1.5 million shapes to every
# layout check
set metal_fill         0
set rcx_dir            $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules          [dict create slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
                                    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
                                    fast $rcx_dir/rules.openrcx.sky130A.min.calibre]

# ----------------------------------------------------------------------------
# Hand-off views, one corner a session
# ----------------------------------------------------------------------------
set view_corners       {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set handoff_dir        $flow_dir/handoff
