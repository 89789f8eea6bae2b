# ============================================================================
# settings.tcl  Flow settings for zaurak_ics, by stage
# ============================================================================

# Design and run
set design_name        zaurak_ics
set flow_dir           [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads            7

# Kit views, read in place
set platform_dir       $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir           $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef           $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef           $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_slow           $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast           $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master        sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copies made by the setup stage
set views_dir          $flow_dir/views
set sram_lef           $views_dir/$sram_master.lef
set sram_libs          [dict create slow $views_dir/${sram_master}_slow.lib fast $views_dir/${sram_master}_fast.lib]

# Constraints the flow times against
set flow_sdc           constraints/func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_netlist      $flow_dir/1_synth.v
set synth_period_ps    13333
set abc_script         flow/abc_delay.script
set abc_driver         sky130_fd_sc_hd__buf_2
set abc_load_ff        5
set tie_cell           sky130_fd_sc_hd__conb_1
set map_full_adders   1

# Kit cells kept out of mapping: probes and low-power cells, flops without a
# plain mux-D scan twin, scan flops and gates that only the flow places
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*       sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*        sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__dfbb*           sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__dfrbp_*         sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfrtn_*         sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlrt*           sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*           sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization   45
set core_aspect        1.6
set place_site         unithd

# Outline fixed at RTL freeze: the flow's 45% at 1.6:1 on the frozen
# netlist's 2,048,413 um2 of cells and SRAMs, with a 10 um margin snapped
# to the rows and sites
set die_area           {0.0 0.0 2718.75 1706.72}
set core_area          {10.12 10.88 2708.48 1694.56}

# Shared band along the south edge, lane columns above it. The lanes are
# placed without fences (lane_fence_height 0). With fences over the lane
# columns, as before, the band's units could not use the column space and
# placement ended 0.2 ns slower with a quarter more wire (runs/r08). A
# height above 0 fences each lane that far under its coefficient store,
# never into the band. The global placer counts a fixed 141,510 um2 inside
# each fence as taken, so a fence under about 250,000 um2 cannot hold a
# padded lane (GPL-0301).
set band_height        400.0
set lane_fence_height  0
set store_gap          60.0
set top_channel        40.0
set store_orient       MX
set row_grid           6.9
set top_edge_offset    0.8
set macro_halo         8.0
set mouth_extension    20.0
set region_margin      20.0
set row_min_width      14.0
set tap_cell           sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14

# Stores found by instance name, lane index then coef or ref; the database
# keeps the generate block's brackets escaped
set store_pattern      {g_lane\\?\[([0-9]+)\\?\][./]u_lane[./]u_(coef|ref)_store[./]u_macro$}
set lane_pattern       {^g_lane\\?\[%d\\?\][./]u_lane[./]}

# Pins: sample buses in the front-end block's order, element innermost
set rx_bits            12
set tx_bits            16
set west_pin_order     {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
                        clk rst_n scan_en scan_in scan_out}
set south_pin_layer    met2
set west_pin_layer     met3
set south_pin_pitch    9.2
set west_pin_pitch     6.8
set pin_size_south     {0.28 1.0}
set pin_size_west      {1.0 0.30}
set west_pin_start     30.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_map {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 reg_clk}
set scan_stripe        100.0
set sync_first_stage   {*synchronizer*/first_stage*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power_net          VPWR
set ground_net         VGND
set power_pins         {^VPWR$ ^VPB$ ^vccd1$}
set ground_pins        {^VGND$ ^VNB$ ^vssd1$}
set rail_width         0.48
set met4_width         1.6
set met4_pitch         27.14
set met4_offset        13.57
set met5_width         1.6
set met5_pitch         27.2
set met5_offset        13.6
set sram_grid_halo     2.0
set supply_pin_length  4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers      met1-met4
set clock_layers       met3-met4
# Target density of global placement, counted with the padding below. The
# band's cells heaped at 50 to 59% of each 100 um square at 0.50 with no
# padding, and the router did not converge there (met1 shorts). With one
# site of padding on each side (about a quarter more area for the average
# cell) 0.44 spreads them over the band's full width and the space below
# the lane fences, at about 35% cell density.
set place_density      0.44

# CI places without timing, in two minutes against fifty, and judges only
# constraints, stores, supplies and the floorplan on that database
set place_timing_driven [expr {![info exists ::env(FLOW_PLACE_PLAIN)]}]
set place_padding      1
set tie_separation     5
set port_buffer        sky130_fd_sc_hd__buf_4
set store_read_buffer  sky130_fd_sc_hd__buf_4
set slew_margin        20
set cap_margin         20
set setup_margin       0.0
set repair_max_util    70

# Kit cells that repair may not add: probes, low-power cells, clock gates
set repair_dont_use {
  sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*   sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_*  sky130_fd_sc_hd__dlx*
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity kept back on each layer: more than the kit's 0.2 on met1 and met2,
# which the cells' pins crowd, less on met3 and met4, which carry the long
# buses between the lanes and the band. Global routing planned 41.5% of
# met1 and 15.5% of met4 with 0.45 and 0.35 on met1 and met2, so met1 and
# met2 give up more, which moves horizontal demand to met3 and vertical
# demand to met4.
set route_adjustments  {met1 0.55 met2 0.45 met3 0.1 met4 0.1}
