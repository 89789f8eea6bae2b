# ============================================================================
# eco_netlist.tcl  Connectivity dump for the ECO's netlist comparison
# ============================================================================

# ECO_DUMP_DB names the base database, ECO_DUMP_VERILOG the new synthesized
# netlist, which is linked flat here so that both sides carry the names
# that the database gives them
source flow/open.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

if {[info exists ::env(ECO_DUMP_DB)]} {
  read_db $::env(ECO_DUMP_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $::env(ECO_DUMP_VERILOG)
  link_design $design_name
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

# One line a port (P name direction net) and one a cell (I name master x y,
# then pin direction net for each signal pin); physical-only cells are left
# out, and an open pin gets the net "-"
proc net_name {object} {
  set net [$object getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

set handle [open $::env(ECO_DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $handle [join [list P [$bterm getName] [$bterm getIoType] [net_name $bterm]] "\t"]
}

set cells 0
foreach inst [$block getInsts] {
  set fields {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "O" : ([$iterm isInputSignal] ? "I" : "B")}]
    lappend fields [[$iterm getMTerm] getName] $direction [net_name $iterm]
  }
  if {![llength $fields]} continue
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
    set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  } else {
    set x -
    set y -
  }
  puts $handle [join [concat [list I [$inst getName] [[$inst getMaster] getName] $x $y] $fields] "\t"]
  incr cells
}
close $handle
puts "eco_netlist: $cells cells written to $::env(ECO_DUMP_OUT)"
