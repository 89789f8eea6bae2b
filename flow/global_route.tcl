# ============================================================================
# global_route.tcl  Global routing of the clock-tree database
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow left by a global route, from the last of the router's summaries,
# since a route that overflows first prints one before its extra iterations
proc route_overflow {text} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} {
    error "global_route: no total line in the congestion summary"
  }
  return [lindex $totals end]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
utl::teeStringBegin
global_route -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "global_route: overflow $overflow"
if {$overflow > 0} {
  write_db $flow_dir/5_1_global_route_failed.odb
  error "global_route: $overflow overflow, see $flow_dir/reports/5_1_congestion.rpt"
}

estimate_parasitics -global_routing
puts "global_route: overflow $overflow"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_stage 5_1_routed

# Repair runs in a session of its own on the saved routes. In this session
# every net that repair touched was routed again at once, and repair_design
# had not ended after 25 minutes, against 4 from the saved routes.
write_db $flow_dir/5_1_routed.odb
