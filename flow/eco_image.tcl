# ============================================================================
# eco_image.tcl  Picture of the ECO layout, added cells marked
# ============================================================================

source flow/settings.tcl
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Cells are highlighted only in the interactive viewer, so each added cell
# gets a met1 obstruction 8 um wider than itself, which the picture draws.
# This session writes no database.
set layer [[[ord::get_db] getTech] findLayer met1]
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
set handle [open $flow_dir/eco_cells.txt r]
set marked 0
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr marked
}
close $handle
puts "eco_image: $marked cells marked"

save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Instances/Physical/*} false} \
  $flow_dir/reports/eco_changes.png
