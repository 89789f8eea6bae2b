# ============================================================================
# views.tcl  Hand-off timing, parasitic and abstract views
# ============================================================================

# Each corner runs in a session of its own: with several corners loaded,
# the timing model of one corner takes clock-to-output delays from another.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $threads
file mkdir $handoff_dir

set corner $::env(VIEW_CORNER)
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner, expected one of [dict keys $view_corners]"
}
set role [dict get $view_corners $corner]
set sram_role [expr {$role eq "fast" ? "fast" : "slow"}]

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty [dict get $sram_libs $sram_role]
read_db $flow_dir/6_final.odb

# The boundary's driving cell would be counted into every arc of the model,
# so it is left out of the constraints that the views are written from
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules $role]
write_spef $handoff_dir/${design_name}_$corner.spef
read_spef $handoff_dir/${design_name}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $handoff_dir/${design_name}_$corner.lib
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------
if {$role eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}
