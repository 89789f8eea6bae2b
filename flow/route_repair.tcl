# ============================================================================
# route_repair.tcl  Repair on global-route parasitics
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_1_routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  error "route_repair: $flow_dir/5_1_routed.odb holds no global routes"
}

# Incremental route around a legalization, which moves repaired cells. The
# router stops on any overflow that is left.
proc legalize_routed {report} {
  global_route -start_incremental
  set_padding
  detailed_placement
  global_route -end_incremental -congestion_report_file $::flow_dir/reports/$report.rpt
}

estimate_parasitics -global_routing
puts "route_repair: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Slew, capacitance and timing
# ----------------------------------------------------------------------------

# Long nets in the shared band come out of global routing with far more
# wire than placement estimated, so their slew is repaired first
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_util -verbose
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_util -verbose
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_max_buffer_percent \
  -max_utilization $repair_max_util -verbose

# ----------------------------------------------------------------------------
# Drivers left over the slew limit
# ----------------------------------------------------------------------------

# repair_design leaves a few small drivers on long lane and band nets over
# the limit on the routed estimate, and buffering them afterwards cost 2 ns
# of setup. Their drivers are sized up instead, one step a pass. This comes
# last, because repair_timing after replace_cell stops with EST-0104, and
# sizing against a tighter limit cost 0.25 ns of setup.
foreach pass {1 2 3} {
  estimate_parasitics -global_routing
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set violators [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]]
  set drivers {}
  foreach {line name} $violators {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_ports $pattern]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    if {![regexp {^(.*)_(\d+)$} [get_property $cell ref_name] -> base drive] || [string match *clk* $base]} continue
    foreach size {2 4 8} {
      set bigger [get_lib_cells -quiet */${base}_$size]
      if {$size > $drive && [llength $bigger]} {
        replace_cell $cell [lindex $bigger 0]
        incr sized
        break
      }
    }
  }
  puts "route_repair: pass $pass, [expr {[llength $violators] / 2}] pins over the slew limit, $sized drivers sized up"
  if {$sized == 0} break
}

legalize_routed 5_1_congestion_repair

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

# The stage is reported on the repaired global routes
estimate_parasitics -global_routing
puts "route_repair: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 5_1_global_route
check_constraints route_repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes placed here sat beside their pins in the densest rows, where the
# router then failed. Antenna repair now follows the detailed route, which
# knows the real layers; the count on the global routes is only reported.
set antennas [check_antennas -report_file $flow_dir/reports/5_1_antennas.rpt]
puts "route_repair: $antennas antenna nets on the global routes, repaired after the detailed route"

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies route_repair
write_db $flow_dir/5_1_global_route.odb
