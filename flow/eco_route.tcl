# ============================================================================
# eco_route.tcl  Detailed route of the ECO's nets on the routed base
# ============================================================================

# The placement session left the ECO's nets without wires and gave them
# guides by incremental global routing; every other net keeps its wires.
# The router routes the open nets, moving neighbouring wires on met1 to
# met4 where it needs room. met5 (the grid) is not a routing layer. A net
# without wire and without guide would be left open without a marker, so
# the stage stops on one.

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_1_eco.odb
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set drc_report $flow_dir/reports/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1]

proc route_markers {path} {
  if {![file exists $path]} {
    error "eco_route: no report $path"
  }
  set handle [open $path r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The nets that repair changed after the placement session's global
# routing get new guides here; each ECO net is marked by taking one of its
# pins off and on again, which the global router follows for nets that
# have guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set handle [open $flow_dir/eco_nets.txt r]
set eco_nets [split [string trim [read $handle]] "\n"]
close $handle
global_route -start_incremental
set marked 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
  incr marked
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_route_congestion.rpt
puts "eco_route: [llength $eco_nets] ECO nets, $marked marked for new guides"

# Nets without wires before the route: the ECO's own
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco_route: $open_nets nets to route"
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets have neither wire nor guide, first [lrange $unguided 0 4]"
}

detailed_route {*}$route_args
set markers [route_markers $drc_report]
puts "eco_route: $markers markers after the route"

# Rerouted nets can break the antenna ratio again
set round 0
while {[check_antennas -report_file $flow_dir/reports/eco_antennas_$round.rpt] && $round < $antenna_route_rounds} {
  incr round
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
  puts "eco_route: $markers markers after antenna round $round"
}
set antennas [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco_route: [llength $unrouted] nets left without wire, first [lrange $unrouted 0 4]"
}

connect_supplies
check_supplies eco_route
puts "eco_route: $markers markers, $antennas antenna nets, $round antenna rounds"
write_db $flow_dir/5_2_route.odb
if {$markers > 0} {
  puts "eco_route: WARNING $markers markers left, see $drc_report"
}
