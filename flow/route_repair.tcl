# ============================================================================
# route_repair.tcl  Repair on global-route parasitics, antenna diodes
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
  set_placement_padding -masters $::tie_cell -left 1 -right 1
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
legalize_routed 5_1_congestion_repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM views carry a gate area on every input, so nets that end on a
# store are repaired too. Diodes come after the slew repair, because the
# parasitics of the saved routes cannot be estimated again once the diodes
# have changed them (EST-0104).
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $flow_dir/reports/5_1_antennas.rpt

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies route_repair
check_constraints route_repair

estimate_parasitics -global_routing
puts "route_repair: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 5_1_global_route
write_db $flow_dir/5_1_global_route.odb
