# probe_grtime.tcl  setup and hold on global-route parasitics
# Probe used for the trials of runs/eco_clamp_trial.rst, section 13; not
# part of the flow or of any check. Usage: FLOW_DIR=folder DB=guides.odb openroad -exit scripts/probe/probe_grtime.tcl
source flow/open.tcl
source flow/backend_settings.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
puts "grtime: setup [format %.3f [worst_slack -max -corner slow]] tns [format %.3f [total_negative_slack -max -corner slow]] hold [format %.3f [worst_slack -min -corner fast]]"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3
