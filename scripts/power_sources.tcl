# ============================================================================
# power_sources.tcl  Supply feed points for the sign-off [power] table
# ============================================================================

# Prints one point for each met5 strap end at the west and east edges, 1 um
# inside the die, as the lines of the [power] table in the sign-off
# configuration
read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] == [$die xMin]} {
        set x [expr {[$die xMin] + $dbu}]
      } elseif {[$box xMax] == [$die xMax]} {
        set x [expr {[$die xMax] - $dbu}]
      } else {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set points [list $y $x] [format {["met5", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set lines {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $points]]] {
    lappend lines [dict get $points $key]
  }
  puts "sources.[$bterm getName] = \[\n  [join $lines ",\n  "],\n\]"
}
