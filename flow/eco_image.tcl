# ============================================================================
# eco_image.tcl  Picture of the ECO layout, changed cells marked
# ============================================================================

source flow/settings.tcl
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Cells are highlighted only in the interactive viewer, so each marked
# cell gets an obstruction 8 um wider than itself, which the picture
# draws: on met1 for the patch's cells, on met2 for the cells that the
# three rounds of repair on the extracted route added, moved or resized
# besides them.
# This session writes no database.
set tech [[ord::get_db] getTech]
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
proc mark {list_file layer_name skip} {
  set layer [$::tech findLayer $layer_name]
  set handle [open $::flow_dir/$list_file r]
  set marked {}
  foreach name [split [string trim [read $handle]] "\n"] {
    if {[dict exists $skip $name]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $::block $layer [expr {[$box xMin] - $::margin}] [expr {[$box yMin] - $::margin}] \
      [expr {[$box xMax] + $::margin}] [expr {[$box yMax] + $::margin}]
    dict set marked $name 1
  }
  close $handle
  return $marked
}
set patch [mark eco_cells.txt met1 {}]
puts "eco_image: [dict size $patch] patch cells marked"
set repair {}
foreach round {5_3_repair 5_3_repair_2 5_3_route_eco} {
  set repair [dict merge $repair [mark ${round}_cells.txt met2 [dict merge $patch $repair]]]
}
puts "eco_image: [dict size $repair] other cells of the three repair rounds marked"

save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Instances/Physical/*} false} \
  $flow_dir/reports/eco_changes.png
