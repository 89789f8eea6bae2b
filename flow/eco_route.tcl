# ============================================================================
# eco_route.tcl  Detailed route of the ECO's nets, other wiring held
# ============================================================================

# This session is a scratch copy read from the patched DEF. Every net that
# the ECO did not touch becomes a special net with its wiring as special
# wires, so that the router treats it as fixed and routes the ECO's nets
# alone. Only those nets and any new diodes are taken back into the design.
source flow/settings.tcl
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
set held 0
set shapes 0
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
detailed_route {*}$route_args
lassign [route_markers $drc_report] markers own_markers
puts "eco_route: $markers markers after the first route, $own_markers on the ECO's nets"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set round 0
while {[check_antennas -report_file $flow_dir/reports/eco_antennas_$round.rpt] && $round < $eco_antenna_rounds} {
  incr round
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  lassign [route_markers $drc_report] markers own_markers
  puts "eco_route: $markers markers after antenna round $round, $own_markers on the ECO's nets"
}
set antennas [check_antennas -report_file $flow_dir/reports/eco_antennas.rpt]
puts "eco_route: $markers markers, $own_markers on the ECO's nets, $antennas antenna nets, $round antenna rounds"

write_def $flow_dir/5_2_eco_scratch.def
