# ============================================================================
# image.tcl  Picture of the placed design
# ============================================================================

source flow/settings.tcl
read_db $flow_dir/3_2_place.odb

# Stores, fences and the placement density of the cells, without the power
# grid or taps
save_image -width 700 \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $flow_dir/reports/placed.png
