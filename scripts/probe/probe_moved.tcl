# probe_moved.tcl  cells away from their place or size in the base
# Probe used for the trials of runs/eco_clamp_trial.rst, section 13; not
# part of the flow or of any check. Usage: BASE=base.odb NEW=eco.odb openroad -exit scripts/probe/probe_moved.tcl
read_db $::env(BASE)
set b [ord::get_db_block]
set pos {}
foreach i [$b getInsts] { dict set pos [$i getName] [list [$i getLocation] [[$i getMaster] getName] [$i getOrient]] }
set db2 [odb::dbDatabase_create]
odb::read_db $db2 $::env(NEW)
set b2 [[$db2 getChip] getBlock]
foreach i [$b2 getInsts] {
  set n [$i getName]
  if {![dict exists $pos $n]} continue
  lassign [dict get $pos $n] loc m o
  if {$loc ne [$i getLocation] || $o ne [$i getOrient]} { puts "MOVED $n $m -> [[$i getMaster] getName] $loc -> [$i getLocation] $o [$i getOrient]" }
}
