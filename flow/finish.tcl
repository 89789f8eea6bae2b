# ============================================================================
# finish.tcl  Fillers, metal fill, final database and netlist
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_3_route_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose

if {$metal_fill} {
  density_fill -rules $fill_rules
}

connect_supplies
check_supplies finish

# A Verilog netlist cannot hold a cell and a net of one name, so a cell
# that shares its name with a net is renamed
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "finish: $renamed cells renamed apart from nets"

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------
write_db $flow_dir/6_final.odb

# The layout is streamed from a DEF without the routing obstructions
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/6_final.def

# Masters without a signal pin (taps, fillers) stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && ![$master isBlock]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $flow_dir/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $flow_dir/6_final.sdc
