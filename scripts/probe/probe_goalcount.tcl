# probe_goalcount.tcl  cells added and moved against the base, as the repair stage counts them
# Probe used for the trials of runs/eco_clamp_trial.rst, section 13; not
# part of the flow or of any check. Usage: BASE=base.odb NEW=eco.odb openroad -exit scripts/probe/probe_goalcount.tcl
read_db $::env(NEW)
proc goal_kind {master_name} {
  return [expr {![regexp {diode|fill|decap|tap} $master_name]}]
}
proc goal_count {base_block} {
  set added 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![goal_kind [[$inst getMaster] getName]]} continue
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL"} {
      incr added
    } elseif {[$base_inst getLocation] ne [$inst getLocation] || [$base_inst getOrient] ne [$inst getOrient]} {
      incr moved
    }
  }
  return [list $added $moved]
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
puts "goalcount: [goal_count [[$base_db getChip] getBlock]]"
odb::dbDatabase_destroy $base_db
