# ============================================================================
# place.tcl  Repair and detailed placement
# ============================================================================

source flow/open.tcl
read_db $flow_dir/3_1_global_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable's buffers go first, so that repair rebuilds them as one
# tree under the fanout limit instead of the chains of load buffers that
# timing-driven placement leaves on it
set scan_buffers [port_buffer_tree $scan_enable_port]
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}
puts "place: [llength $scan_buffers] buffers taken off $scan_enable_port"

# The stores' Liberty allows 27.56 fF on a read data pin, and the routed
# load of a lane's coefficient bus passed it. Every read data pin drives one
# buffer at the macro edge, and repair sizes the net beyond it.
set block [ord::get_db_block]
set store_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dout* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -net [$net getName] -buffer_cell $store_read_buffer -location [list $x $y] \
      -buffer_name store_read -net_name store_read
    incr store_buffers
  }
}
puts "place: $store_buffers store read data pins buffered"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_util
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
release_fences
set_padding
detailed_placement

# Legalizing costs the paths it stretches a few tens of picoseconds, which
# one more round of repair wins back before the cells are legalized again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies place
check_power_grid -net $power_net -error_file $flow_dir/reports/place_$power_net.rpt
check_power_grid -net $ground_net -error_file $flow_dir/reports/place_$ground_net.rpt
check_constraints place

estimate_parasitics -placement
report_stage 3_2_place
write_db $flow_dir/3_2_place.odb
