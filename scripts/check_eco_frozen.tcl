# ============================================================================
# check_eco_frozen.tcl  ECO rules beyond the sign-off's frozen table
# ============================================================================

# FROZEN_BASE and FROZEN_ECO name the base's routed database and the ECO's
# final one. The stores, the grid's met4 and met5 wiring, and the clock and
# scan hookup of every new flop are compared.
source flow/settings.tcl

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FROZEN_BASE)
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(FROZEN_ECO)
set base [[$base_db getChip] getBlock]
set eco [[$eco_db getChip] getBlock]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_eco_frozen: FAIL $text"
}

# ----------------------------------------------------------------------------
# Stores
# ----------------------------------------------------------------------------
proc stores {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict set result [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $result
}

set base_stores [stores $base]
set eco_stores [stores $eco]
dict for {name data} $base_stores {
  if {![dict exists $eco_stores $name]} {
    fail "store $name is missing"
  } elseif {[dict get $eco_stores $name] ne $data} {
    fail "store $name is [dict get $eco_stores $name], was $data"
  }
}
dict for {name data} $eco_stores {
  if {![dict exists $base_stores $name]} {
    fail "store $name is new"
  }
}
puts [format "check_eco_frozen: %-34s %6d compared" "stores (place, orientation)" [dict size $base_stores]]

# ----------------------------------------------------------------------------
# Grid on met4 and met5
# ----------------------------------------------------------------------------

# Every special wire and via of the supply nets that lies on met4 or met5,
# or joins them, as text
proc grid_shapes {block} {
  set result {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          }
          if {[lsearch -regexp $layers {^met[45]$}] < 0} continue
          lappend result "[$net getName] [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {met4 met5}} continue
          lappend result "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
      }
    }
  }
  return [lsort $result]
}

set base_grid [grid_shapes $base]
set eco_grid [grid_shapes $eco]
if {[llength $base_grid] == 0} {
  fail "the base has no supply wiring on met4 or met5"
}
if {$base_grid ne $eco_grid} {
  set shown 0
  foreach shape $base_grid {
    if {[lsearch -exact -sorted $eco_grid $shape] < 0 && $shown < 5} {
      fail "grid shape lost: $shape"
      incr shown
    }
  }
  foreach shape $eco_grid {
    if {[lsearch -exact -sorted $base_grid $shape] < 0 && $shown < 10} {
      fail "grid shape added: $shape"
      incr shown
    }
  }
  fail "grid on met4 and met5 differs: [llength $base_grid] shapes in the base, [llength $eco_grid] now"
}
puts [format "check_eco_frozen: %-34s %6d compared" "grid shapes on met4 and met5" [llength $base_grid]]

# ----------------------------------------------------------------------------
# New flops on existing clock leaves
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan_map]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port/[$bterm getName]"
  }
  return ""
}

# A leaf of the base's tree is a net that drove flop clock pins there
set leaves {}
foreach inst [$base getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] [driver_of $net]
  }
}

set new_flops {}
foreach inst [$eco getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *sdlclkp* [$master getName]]} continue
  if {[$base findInst [$inst getName]] ne "NULL"} continue
  lappend new_flops $inst
  if {[lsearch -exact $scan_masters [$master getName]] < 0} {
    fail "new flop [$inst getName] is a [$master getName], not a scan flop"
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "new flop [$inst getName] has no clock"
  } elseif {![dict exists $leaves [$net getName]]} {
    fail "new flop [$inst getName] is clocked by [$net getName], which is no leaf of the base's tree"
  } elseif {[dict get $leaves [$net getName]] ne [driver_of $net]} {
    fail "leaf [$net getName] of [$inst getName] is driven by [driver_of $net], was [dict get $leaves [$net getName]]"
  }
}
puts [format "check_eco_frozen: %-34s %6d checked" "new flops on clock leaves" [llength $new_flops]]

# ----------------------------------------------------------------------------
# New flops in existing chains
# ----------------------------------------------------------------------------

# Scan flops whose scan input a net reaches, directly or through buffers
# and delay cells, and whether it reaches the chain's output port
proc scan_loads {net chain} {
  set flops {}
  set ends 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$::scan_out_port\[$chain\]"} {
        set ends 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $::scan_masters $master] >= 0} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate[0-9a-z]*)_[0-9]+$} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ends]
}

# Flops along a chain from its scan input to the port that ends it
proc chain_flops {block chain} {
  set flops {}
  set input [$block findBTerm "$::scan_in_port\[$chain\]"]
  if {$input eq "NULL"} {
    return [list {} "no port"]
  }
  set net [$input getNet]
  set seen {}
  while {1} {
    lassign [scan_loads $net $chain] next ends
    if {[llength $next] > 1} {
      return [list $flops "fork after [llength $flops] flops"]
    }
    if {![llength $next]} {
      return [list $flops [expr {$ends ? "" : "no end port after [llength $flops] flops"}]]
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops "loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
}

# Port whose clock reaches a net, through gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate)} $master]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chained {}
set chain_clock {}
foreach {chain clock} $scan_chains {
  dict set chain_clock $chain $clock
  lassign [chain_flops $base $chain] base_flops base_fault
  lassign [chain_flops $eco $chain] eco_flops eco_fault
  if {$base_fault ne ""} {
    fail "chain $chain of the base: $base_fault"
  }
  if {$eco_fault ne ""} {
    fail "chain $chain: $eco_fault"
    continue
  }
  set last [lindex $eco_flops end]
  if {[string match $sync_first_stage [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  foreach inst $eco_flops {
    dict set chained [$inst getName] $chain
  }
  puts [format "check_eco_frozen: chain %-2s %-8s %6d flops, %6d in the base" $chain $clock \
    [llength $eco_flops] [llength $base_flops]]
}
foreach inst $new_flops {
  if {![dict exists $chained [$inst getName]]} {
    fail "new flop [$inst getName] is in no chain"
    continue
  }
  set chain [dict get $chained [$inst getName]]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne [dict get $chain_clock $chain]} {
    fail "new flop [$inst getName] runs on $port in chain $chain of [dict get $chain_clock $chain]"
  }
}
set scan_flops 0
foreach inst [$eco getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
puts [format "check_eco_frozen: %-34s %6d of %d" "scan flops in chains" [dict size $chained] $scan_flops]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_eco_frozen: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_eco_frozen: PASS"
