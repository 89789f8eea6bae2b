# ============================================================================
# views_timing.tcl  Own port timing of the routed level at one corner
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count 3

set corner $::env(VIEWS_CORNER)
set role [dict get $view_corners $corner]
set sram_role [expr {$role eq "fast" ? "fast" : "slow"}]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS_SRAM_DIR)/${sram_master}_$sram_role.lib
read_db $::env(VIEWS_DB)

# The constraints as the views were written from them: no driving cell at
# the boundary, propagated clocks and no source latency. The model holds
# underated delays, since the level above applies its own derates to it,
# so the derates are removed once the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Inputs: setup against the clock, as the timing model counts it
# ----------------------------------------------------------------------------

# Data delay from the port, less the capture clock's latency, plus the
# register's own setup. No uncertainty, as in the model.
sta::find_timing
foreach {port clock} $::env(VIEWS_INPUTS) {
  foreach edge {rise fall} {
    set start [get_property [sta::get_port_pin [get_ports $port]] arrival_max_$edge]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
      -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      puts "OWN setup $port $clock $edge none"
      continue
    }
    set end [lindex $ends 0]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    puts [format "OWN setup %s %s %s %.5f endpoint %s" $port $clock $edge \
      [expr {$data - $latency + $margin}] [get_full_name [$end pin]]]
  }
}

# ----------------------------------------------------------------------------
# Outputs: clock to output at the boundary's load
# ----------------------------------------------------------------------------
foreach {port clock} $::env(VIEWS_OUTPUTS) {
  foreach edge {rise fall} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
      -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      puts "OWN output $port $clock $edge none"
      continue
    }
    set end [lindex $ends 0]
    puts [format "OWN output %s %s %s %.5f" $port $clock $edge [sta::time_sta_ui [$end data_arrival_time]]]
  }
}
