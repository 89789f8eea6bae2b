# ============================================================================
# eco_load.tcl  Spliced ECO layout to the routed database
# ============================================================================

source flow/open.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/5_2_eco.def

connect_supplies
check_supplies eco_load
check_placement -verbose
write_db $flow_dir/5_2_route.odb
