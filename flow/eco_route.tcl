# ============================================================================
# eco_route.tcl  Detailed route of the ECO's nets on the routed base
# ============================================================================

# The placement session left the ECO's nets without wires and gave them
# guides by incremental global routing. The base's signal nets near the
# ECO's cells (the release mode, below) lose their wires, every net gets
# new guides from one global route (the guide mode), and the clock nets
# and all other signal nets keep the base's wires. The router routes the
# open nets on met1 to met4; met5 (the grid) is not a routing layer. A net
# without wire and without guide would be left open without a marker, so
# the stage stops on one.

# Two sessions, as the base's global and detailed routing have: step
# "guides" releases the wiring and routes globally into TO_guides.odb,
# step "route" routes in detail into TO_first.odb and repairs antennas
# into TO.odb. Step "antennas" starts again from TO_first.odb with the
# antenna rounds, for a route whose antenna rounds stopped.
#
# The ECO's own route reads 5_1_eco.odb (ECO_ROUTE_FROM) and writes
# 5_2_route.odb (ECO_ROUTE_TO), with the patch's cells and nets from
# eco_cells.txt and eco_nets.txt (ECO_ROUTE_CELLS, ECO_ROUTE_NETS); the
# repair stage's route reads its sized database and lists.
set route_step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : ""}]
if {$route_step ni {guides route antennas}} {
  error "eco_route: ECO_ROUTE_STEP must be guides, route or antennas, not '$route_step'"
}
proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set route_from  [env_or ECO_ROUTE_FROM 5_1_eco]
set route_to    [env_or ECO_ROUTE_TO 5_2_route]
set route_cells [env_or ECO_ROUTE_CELLS eco_cells.txt]
set route_nets  [env_or ECO_ROUTE_NETS eco_nets.txt]

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/[dict get [list guides $route_from.odb route ${route_to}_guides.odb antennas ${route_to}_first.odb] $route_step]
# Pinned, so that the route repeats exactly (the base's count)
set eco_route_threads $route_threads
set_thread_count $eco_route_threads
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set drc_report $flow_dir/reports/${route_to}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 1 -verbose 1]

proc route_markers {path} {
  if {![file exists $path]} {
    error "eco_route: no report $path"
  }
  set handle [open $path r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The antenna repair names its diodes ANTENNA_0, ANTENNA_1 and so on from
# 0 in every session, and crashes (signal 11 in RepairAntennas::setDiodeLoc)
# when the name is the base's already. The base's diodes are named aside
# before the session's first detailed route, and the names are settled
# after its last, since the router keeps the names it has read: a diode
# renamed between two routes of one session had no access point for it
# (DRT-1231). New diodes end as eco_antenna_<n>, the first free numbers.
proc diodes_aside {} {
  set aside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      dict set aside [$inst getName] $inst
      $inst rename "eco_base_[$inst getName]"
    }
  }
  return $aside
}
proc diodes_back {aside} {
  set added 0
  set number 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      while {[$block findInst "eco_antenna_[incr number]"] ne "NULL"} {}
      $inst rename "eco_antenna_$number"
      incr added
    }
  }
  dict for {name inst} $aside {
    $inst rename $name
  }
  puts "eco_route: $added diodes added by the antenna rounds"
}

if {$route_step eq "guides"} {

# The nets that repair changed after the placement session's global
# routing get new guides here; each ECO net is marked by taking one of its
# pins off and on again, which the global router follows for nets that
# have guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set handle [open $flow_dir/$route_nets r]
set eco_nets [split [string trim [read $handle]] "\n"]
close $handle

# Release of the base's wiring. Against the base's held wires the ECO's
# 471 nets stood at 2,061 markers after six iterations (runs/
# eco_clamp_trial.rst, section 10), so signal nets of the base are
# released to the router with them: their wires are removed, and the
# router routes them again together with the ECO's nets. "region"
# releases the nets of the base's cells within region_margin_um of an ECO
# cell, "all" every signal net, "none" nothing. Clock nets keep their
# wires in every case.
#
# ECO_ROUTE_GUIDES "fresh" gives every net new guides by one global route
# from the start, which sees the new cells' demand; "incremental" keeps
# the released nets' guides and routes only the ECO's nets again.
# Released nets with the base's guides stalled at about 3,000 markers in
# the window around stage E whether the new cells stood there or were
# spread up to 90 um; with new guides the region's route converged in six
# iterations (runs/eco_clamp_trial.rst, section 10).
set release_mode [expr {[info exists ::env(ECO_ROUTE_RELEASE)] ? $::env(ECO_ROUTE_RELEASE) : "region"}]
set guide_mode [expr {[info exists ::env(ECO_ROUTE_GUIDES)] ? $::env(ECO_ROUTE_GUIDES) : "fresh"}]
set region_margin_um 15.0
if {$release_mode ni {none region all}} {
  error "eco_route: unknown release mode $release_mode"
}
if {$guide_mode ni {fresh incremental}} {
  error "eco_route: unknown guide mode $guide_mode"
}
set handle [open $flow_dir/$route_cells r]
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

# Overflow left by a global route, from the last of the router's summaries
proc route_overflow {text} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} {
    error "eco_route: no total line in the congestion summary"
  }
  return [lindex $totals end]
}

if {$guide_mode eq "fresh"} {
  utl::teeStringBegin
  global_route -congestion_report_file $flow_dir/reports/${route_to}_congestion.rpt -allow_congestion -verbose
  set overflow [route_overflow [utl::teeStringEnd]]
  # With every signal net released, the global router left an overflow
  # of 458 in gcells beside the stores' pins (capacity 0 or 16), none at
  # the ECO's cells, since the base's global route ran before the stores'
  # read buffers were added; the detailed router routed those nets. So an
  # overflow is reported and the detailed route's markers judge it.
  puts "eco_route: global route from the start, overflow $overflow (see $flow_dir/reports/${route_to}_congestion.rpt)"
} else {
  # Every net of the list is made again once the incremental route has
  # started (same name, pins, signal type and routing rule), because the
  # global router keeps the old guides of a net whose pins another session
  # moved, and a route outside its guides shorts. A net with ports cannot
  # be made again and stops the stage.
  set remade {}
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[llength [$net getBTerms]]} {
      error "eco_route: net $name of the route's list has ports"
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
    }
    set kind [list [$net getSigType] [$net getNonDefaultRule]]
    foreach iterm $pins {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict set remade $name [list $kind $pins]
  }
  global_route -start_incremental
  dict for {name entry} $remade {
    lassign $entry kind pins
    lassign $kind sig_type rule
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $pins {
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $flow_dir/reports/${route_to}_congestion.rpt
  puts "eco_route: [llength $eco_nets] ECO nets made again for new guides"
}

# Every pin of a net to route must meet one of the net's guides, give or
# take a gcell (the router gives a pin on a gcell's edge to either side),
# since a guide that misses a pin sends the router out of the guides.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set slack_dbu [expr {max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]
proc pins_off_guides {names slack_dbu} {
  set off {}
  set checked 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    # A net of one pin (an output that nothing reads) has nothing to route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr checked
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [expr {[$box xMin] - $slack_dbu}] [expr {[$box yMin] - $slack_dbu}] \
                          [expr {[$box xMax] + $slack_dbu}] [expr {[$box yMax] + $slack_dbu}]]
    }
    foreach iterm [$net getITerms] {
      # The pin's shapes, not their centre: on a wide cell they may span
      # gcells
      set pin_box [$iterm getBBox]
      set inside 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$pin_box xMax] >= $x0 && [$pin_box xMin] <= $x1 && [$pin_box yMax] >= $y0 && [$pin_box yMin] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend off "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name"
      }
    }
  }
  return [list $checked $off]
}
set guided_nets [concat $eco_nets [expr {$guide_mode eq "fresh" ? [dict keys $released] : {}}]]
lassign [pins_off_guides [lsort -unique $guided_nets] $slack_dbu] checked_nets off_guides
puts "eco_route: $checked_nets nets of two pins or more checked, [llength $off_guides] pins off their guides"
if {[llength $off_guides]} {
  error "eco_route: [llength $off_guides] pins lie off their net's guides, first [lrange $off_guides 0 4]"
}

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

write_db $flow_dir/${route_to}_guides.odb
exit
}

set base_diodes [diodes_aside]
if {$route_step eq "route"} {
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
  puts "eco_route: $markers markers after the route"
  write_db $flow_dir/${route_to}_first.odb
} else {
  set markers [route_markers $drc_report]
  puts "eco_route: $markers markers in the route of ${route_to}_first.odb"
}

# Rerouted nets can break the antenna ratio again.
#
# The antenna repair legalizes its diodes, and the legalizer made room
# for them by moving the cells around them: in the clamped layout of
# commit 056899f the two routes' antenna rounds moved 9 base cells that
# nothing had changed (buffers, flops, a clock load) and 34 of the base's
# diodes, by up to 8 um, and the size goal counts each moved cell
# (runs/eco_clamp_trial.rst, section 13). Every cell that stands when a
# round starts is therefore locked while it runs, so that the new diodes
# take free sites only, and gets its own status back afterwards.
proc repair_antennas_locked {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas $::diode_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
set round 0
while {[check_antennas -report_file $flow_dir/reports/${route_to}_antennas_$round.rpt] && $round < $antenna_route_rounds} {
  incr round
  repair_antennas_locked
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
  puts "eco_route: $markers markers after antenna round $round"
}
set antennas [check_antennas -report_file $flow_dir/reports/${route_to}_antennas.rpt]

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

diodes_back $base_diodes
connect_supplies
check_supplies eco_route
puts "eco_route: $markers markers, $antennas antenna nets, $round antenna rounds"
# A route with markers left is no route: it is kept aside for reading, and
# the stage stops
if {$markers > 0} {
  write_db $flow_dir/${route_to}_markers.odb
  error "eco_route: $markers markers left, see $drc_report and ${route_to}_markers.odb"
}
write_db $flow_dir/$route_to.odb
