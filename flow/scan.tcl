# ============================================================================
# scan.tcl  Mux-D scan flops in place of plain flops
# ============================================================================

source flow/open.tcl
read_db $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port $scan_enable_port drives nothing"
}

# Each flop is rebuilt on its scan twin under the same name, in the same
# fence group, with its data, clock, reset and output nets. The scan input stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $scan_map $master_name]} {
    if {[$master isSequential] && ![$master isBlock] && [lsearch -exact [dict values $scan_map] $master_name] < 0 && ![string match *sdlclkp* $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_map $master_name]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename "${name}.unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: $name has no pin $pin on [$twin getName]"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: $swapped flops swapped to mux-D scan flops"


write_db $flow_dir/2_2_scan.odb
