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

# ----------------------------------------------------------------------------
# Scan enable of the register port
# ----------------------------------------------------------------------------

# The scan enable arrives at its port with the core clock's mean latency
# and must reach chain 7's flops on reg_clk within 13.333 ns. The tree that
# placement builds for all 5,400 scan flops took 2.2 ns from the west edge
# to the die's centre and back, against 2 ns left, so chain 7's enables get
# their own buffers fed straight from the port, 16 loads each, under the
# fanout limit so that repair leaves them alone. Buffers of the old tree left
# without loads are removed. The database is edited before any parasitics
# are estimated, because the resizer's insert_buffer crashes in this
# session (dpl::Opendp::pointOffMacro) and a later estimate stops repair
# with EST-0104.
set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set enables {}
foreach pin [all_registers -clock reg_clk -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend enables $iterm
  }
}
global_route -start_incremental
set old_nets {}
set group_size 16
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $enables]
for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
  set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
  set index [expr {$first / $group_size}]
  set net [odb::dbNet_create $block scan_enable_port_$index]
  set x 0
  set y 0
  foreach iterm $group {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_enable_buffer_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
}
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets]} {
  set next {}
  foreach name $nets {
    set old [$block findNet $name]
    if {$old eq "NULL" || [llength [$old getITerms]] != 1 || [llength [$old getBTerms]]} continue
    set inst [[lindex [$old getITerms] 0] getInst]
    lappend next [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    incr removed
  }
  set nets $next
}
set_padding
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_scan.rpt
puts "route_repair: [llength $enables] scan enables of chain 7 on their own buffers, $removed tree buffers removed"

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
