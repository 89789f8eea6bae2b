# ============================================================================
# global_place.tcl  Timing-driven global placement and scan stitching
# ============================================================================

source flow/open.tcl
read_db $flow_dir/2_3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use

# Tie cells spread now, beside their loads
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

set_padding
global_placement {*}[expr {$place_timing_driven ? "-timing_driven" : ""}] -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

source flow/stitch.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer

connect_supplies
check_supplies global_place
check_constraints global_place
estimate_parasitics -placement
report_stage 3_1_global_place
write_db $flow_dir/3_1_global_place.odb
