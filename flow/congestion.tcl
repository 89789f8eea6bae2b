# ============================================================================
# congestion.tcl  Trial global route of the placed design
# ============================================================================

source flow/open.tcl
read_db $flow_dir/3_2_place.odb
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Report only: the database is not written
global_route -allow_congestion -congestion_report_file $flow_dir/reports/3_2_congestion.rpt -verbose
