# ============================================================================
# route_extract.tcl  Extraction of a routed database at slow and fast
# ============================================================================

# Each corner gets the kit's extraction rules of its own, as at sign-off
proc extract_corners {name} {
  foreach {corner role} {slow slow fast fast} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::rcx_rules $role]
    write_spef $::flow_dir/reports/${name}_$corner.spef
  }
}

# Run as a stage of its own, it extracts the detailed route
if {[info exists ::env(ROUTE_EXTRACT_DB)]} {
  source flow/open.tcl
  source flow/backend_settings.tcl
  read_db $flow_dir/$::env(ROUTE_EXTRACT_DB).odb
  set_thread_count $route_threads
  extract_corners $::env(ROUTE_EXTRACT_DB)
}
