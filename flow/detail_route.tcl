# ============================================================================
# detail_route.tcl  Detailed routing and antenna rounds
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_1_global_route.odb
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report $flow_dir/reports/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $flow_dir/reports/5_2_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1]

# Markers left in the router's report
proc route_markers {path} {
  if {![file exists $path]} {
    error "detail_route: no report $path"
  }
  set handle [open $path r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route {*}$route_args
set markers [route_markers $drc_report]
puts "detail_route: $markers markers after the first route"
write_db $flow_dir/5_2_route_first.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round adds diodes where the routed wires still break the ratio and
# routes again around them
set round 0
while {[check_antennas -report_file $flow_dir/reports/5_2_antennas_$round.rpt] && $round < $antenna_route_rounds} {
  incr round
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
  puts "detail_route: $markers markers after antenna round $round"
}
set antennas [check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies detail_route
puts "detail_route: $markers markers, $antennas antenna nets, $round antenna rounds"
report_design_area
write_db $flow_dir/5_2_route.odb

# Markers left are counted again by the sign-off's layout checks
if {$markers > 0} {
  puts "detail_route: WARNING $markers markers left, see $drc_report"
}
