# ============================================================================
# routed_image.tcl  Picture of the routed design
# ============================================================================

source flow/settings.tcl
read_db $flow_dir/6_final.odb

# Signal wiring and the stores, without the power grid, fillers or taps
save_image -width 700 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  $flow_dir/reports/routed.png
