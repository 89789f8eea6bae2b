# ============================================================================
# eco_route.tcl  Detailed route of the ECO's nets on the routed base
# ============================================================================

# The placement session left the ECO's nets without wires and gave them
# guides by incremental global routing. The base's signal nets that the
# release mode names (below) lose their wires and keep their guides; every
# other net keeps its wires. The router routes the open nets, moving
# neighbouring wires on met1 to met4 where it needs room. met5 (the grid) is
# not a routing layer. A net without wire and without guide would be left
# open without a marker, so the stage stops on one.

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_1_eco.odb
# Pinned, so that the route repeats exactly; two trials fit side by side
set eco_route_threads 7
set_thread_count $eco_route_threads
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

# Release of the base's wiring. Against the base's held wires the ECO's
# 471 nets stood at 2,061 markers after six iterations (runs/
# eco_clamp_trial.rst, section 10), so signal nets of the base are
# released to the router with them: their wires are removed and their
# guides kept, and the router routes them again together with the ECO's
# nets. "region" releases the nets of the base's cells within
# region_margin_um of an ECO cell, "all" every signal net, "none" nothing.
# Clock nets keep their wires in every case.
set release_mode [expr {[info exists ::env(ECO_ROUTE_RELEASE)] ? $::env(ECO_ROUTE_RELEASE) : "region"}]
set region_margin_um 15.0
if {$release_mode ni {none region all}} {
  error "eco_route: unknown release mode $release_mode"
}
set handle [open $flow_dir/eco_cells.txt r]
set eco_cells [split [string trim [read $handle]] "\n"]
close $handle
set units [$block getDbUnitsPerMicron]
set margin [expr {int($region_margin_um * $units)}]
set boxes {}
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc near_eco {inst} {
  if {$::release_mode eq "all"} {
    return 1
  }
  if {$::release_mode eq "none"} {
    return 0
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $::boxes {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set is_eco_net {}
foreach name $eco_nets {
  dict set is_eco_net $name 1
}
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![near_eco $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[string match clknet* [$net getName]] || [dict exists $is_eco_net [$net getName]]
        || [dict exists $released [$net getName]]} continue
    set clock 0
    foreach other [$net getITerms] {
      if {[$other isClocked]} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      dict set released [$net getName] 1
    }
  }
}
set unguided_release 0
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    incr unguided_release
    lappend eco_nets $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: release mode $release_mode, [dict size $released] base nets released to the router, $unguided_release of them without guides"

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
