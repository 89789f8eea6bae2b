# ============================================================================
# pdn.tcl  Power grid: rails, straps, SRAM grid and supply pins
# ============================================================================

source flow/open.tcl
read_db $flow_dir/2_2_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Cells use VPWR and VGND, the SRAMs vccd1 and vssd1, all on the same nets
connect_supplies
check_supplies pdn
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The stores' supply rings are upright on met4; the core's met5 straps cross
# over them and take a via at every crossing
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The chip's grid abuts on met5 at the west and east edges, so each strap
# end there is a pin of its net, and the only place the supply enters
set die   [$block getDieArea]
set met5  [$tech findLayer met5]
set length [expr {round($supply_pin_length * [$block getDbUnitsPerMicron])}]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
          $bpin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  if {$ends == 0} {
    error "pdn: no met5 strap of $net_name reaches the west or east edge"
  }
  puts "pdn: $net_name enters at $ends met5 strap ends"
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
check_supplies pdn
check_power_grid -net $power_net -error_file $flow_dir/reports/pdn_$power_net.rpt
check_power_grid -net $ground_net -error_file $flow_dir/reports/pdn_$ground_net.rpt
write_db $flow_dir/2_3_pdn.odb
