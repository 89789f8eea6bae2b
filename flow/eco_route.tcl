# ============================================================================
# eco_route.tcl  Detailed route of the ECO's nets, other wiring held
# ============================================================================

# This session is a scratch copy read from the patched DEF. Every net that
# the ECO did not touch becomes a special net with its wiring as special
# wires, so that the router treats it as fixed and routes the ECO's nets
# alone. Only those nets and any new diodes are taken back into the design.
source flow/open.tcl
source flow/backend_settings.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/5_1_eco.def
set block [ord::get_db_block]
# The held wiring already takes its own tracks from the router, so the
# flow's layer adjustments are left out here
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $flow_dir/eco_nets.txt r]
set routed {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set routed $name 1
}
close $handle

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The global router does not count special wires of signal nets, so each
# held metal shape also becomes an obstruction while it runs, and its
# guides avoid the full tracks. The obstructions go before the detailed
# route, which sees the special wires themselves.
set held 0
set shapes 0
set obstructions {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# Cells stay where the placement stage put them; only diodes are placed here
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router cannot move held wiring, so markers that the base already had
# stay in every iteration. On a base that is not clean, ECO_ROUTE_ITERATIONS
# stops each route early and allows one antenna round; the markers are then
# counted by the sign-off's checks.
set eco_iterations $route_end_iteration
set eco_antenna_rounds $antenna_route_rounds
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set eco_iterations $::env(ECO_ROUTE_ITERATIONS)
  set eco_antenna_rounds 1
}
set drc_report $flow_dir/reports/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $eco_iterations -verbose 1]

# Markers in the router's report, in all and on the ECO's own nets
proc route_markers {path} {
  if {![file exists $path]} {
    error "eco_route: no report $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set count 0
  set own 0
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source] && [dict exists $::routed [string range $source 4 end]]} {
          incr own
          break
        }
      }
    }
  }
  return [list $count $own]
}

global_route -allow_congestion -verbose
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route {*}$route_args
lassign [route_markers $drc_report] markers own_markers
puts "eco_route: $markers markers after the first route, $own_markers on the ECO's nets"
write_def $flow_dir/5_2_eco_scratch.def

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Pins over the ratio, from the checker's report: net, cell and pin
proc antenna_pins {path} {
  set handle [open $path r]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      dict set pins "$net $pin" [list $net $inst_name $pin_name]
    }
  }
  close $handle
  return [dict values $pins]
}

# repair_antennas stopped with a segmentation fault in this session, whose
# other nets are special, so each pin over the ratio gets a diode of its
# own beside its cell here. Only the diodes move in the legalization.
set diode_master [[ord::get_db] findMaster $diode_cell]
set round 0
set diodes 0
while {[check_antennas -report_file $flow_dir/reports/eco_antennas_$round.rpt] && $round < $eco_antenna_rounds} {
  incr round
  set added {}
  set diode_nets {}
  global_route -start_incremental
  foreach entry [antenna_pins $flow_dir/reports/eco_antennas_[expr {$round - 1}].rpt] {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco_route: antenna report names $net_name and $inst_name, which the design lacks"
    }
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_${round}_[incr diodes]"]
    [$diode findITerm DIODE] connect $net
    dict set diode_nets $net_name 1
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added [$diode getName]
  }
  detailed_placement
  connect_supplies
  foreach name $added {
    [$block findInst $name] setPlacementStatus LOCKED
  }

  # A net with a new diode needs new guides, or the router leaves the
  # diode unconnected, so it loses its wires and is routed again whole
  foreach name [dict keys $diode_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  lassign [route_markers $drc_report] markers own_markers
  puts "eco_route: $markers markers after antenna round $round, $own_markers on the ECO's nets, [llength $added] diodes"
}
set antennas [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]
puts "eco_route: $markers markers, $own_markers on the ECO's nets, $antennas antenna nets, $round antenna rounds, $diodes diodes"

write_def $flow_dir/5_2_eco_scratch.def
