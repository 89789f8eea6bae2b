# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
read_db $::env(FLOOR_DB)

# A database from global placement has its cells off the rows, so only
# the rows are held to the store halos there, and the cells from
# legalization on
set stage [expr {[info exists ::env(FLOOR_STAGE)] ? $::env(FLOOR_STAGE) : "legal"}]
if {$stage ni {global legal}} {
  error "check_floorplan: FLOOR_STAGE is $stage, not global or legal"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
result [expr {$core_utilization == 45}] "starting utilization set to 45% ($core_utilization)"
result [expr {$core_aspect == 1.6}] "aspect ratio set to 1.6:1 ($core_aspect)"

set outline_error 0.0
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                    [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        frozen [concat $die_area $core_area] {
  set outline_error [expr {max($outline_error, abs([microns $value] - $frozen))}]
}
result [expr {$outline_error < 0.005}] "die and core as frozen ($die_area, $core_area)"
result [expr {$signal_layers eq "met1-met4" && $clock_layers in {met3-met4 met2-met4 met1-met4}}] \
  "signals and clocks routed on met1 to met4 ($signal_layers, $clock_layers)"
result [expr {$store_gap >= 60.0 && $top_channel >= 40.0}] "store gap at least 60 um, top channel at least 40 um"
result [expr {[llength $scan_chains] == 16}] "eight scan chains set"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - 1.6) <= 0.02}] "core aspect [format %.3f $ratio]:1"

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *__fill_* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
result [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
  "utilization [format %.1f $utilization]% of the core, cells and macros, within 45% to 60%"

# ----------------------------------------------------------------------------
# Stores: columns, orientation, gaps, edges, keep-outs
# ----------------------------------------------------------------------------
set stores {}
foreach inst $macros {
  if {[regexp $store_pattern [$inst getName] -> lane kind]} {
    dict set stores $lane $kind $inst
  } else {
    result 0 "macro [$inst getName] is a lane store"
  }
}
set lanes [lsort -integer [dict keys $stores]]
result [expr {[llength $macros] == 2 * [llength $lanes] && [llength $lanes] >= 3}] \
  "[llength $macros] SRAMs, two in each of [llength $lanes] lanes"

set previous_x -1
foreach lane $lanes {
  set coefficient [dict get $stores $lane coef]
  set reference   [dict get $stores $lane ref]
  set coefficient_box [$coefficient getBBox]
  set reference_box   [$reference getBBox]
  result [expr {[$coefficient_box xMin] == [$reference_box xMin] && [$coefficient_box xMin] > $previous_x}] \
    "lane $lane stores share a column, west to east"
  set previous_x [$coefficient_box xMin]
  set gap [microns [expr {[$reference_box yMin] - [$coefficient_box yMax]}]]
  result [expr {$gap >= 60.0}] "lane $lane reference store [format %.1f $gap] um above the coefficient store"

  foreach kind {coef ref} {
    set inst [dict get $stores $lane $kind]
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    set step [expr {fmod($top - 0.8, 6.9)}]
    result [expr {$step < 0.01 || $step > 6.89}] "lane $lane $kind top edge at [format %.2f $top] um, 0.8 um above a multiple of 6.9"

    # Port 1's read data must face down, to the lane logic
    set pin [[$inst findITerm "dout1\[0\]"] getBBox]
    result [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}] \
      "lane $lane $kind orientation [$inst getOrient] faces dout1 down"

    set left   [expr {[$box xMin] - round($macro_halo * $dbu)}]
    set right  [expr {[$box xMax] + round($macro_halo * $dbu)}]
    set bottom [expr {[$box yMin] - round($macro_halo * $dbu)}]
    set upper  [expr {[$box yMax] + round($macro_halo * $dbu)}]
    set rows 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $left && [$area xMin] < $right && [$area yMax] > $bottom && [$area yMin] < $upper} {
        incr rows
      }
    }
    result [expr {$rows == 0}] "lane $lane $kind halo of $macro_halo um holds no rows ($rows)"

    if {$stage eq "global"} {
      puts "NOTE  lane $lane $kind halo not judged for cells, which global placement leaves off the rows"
      continue
    }
    set intruders 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set cell [$other getBBox]
      if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $upper} {
        incr intruders
      }
    }
    result [expr {$intruders == 0}] "lane $lane $kind halo of $macro_halo um holds no cells ($intruders)"
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$coefficient_box yMax] && [$area yMax] >= [$reference_box yMin] \
        && [$area xMin] < [$coefficient_box xMin] && [$area xMax] > [$coefficient_box xMax]} {
      set covered 1
    }
  }
  result $covered "lane $lane channel and its mouths under a soft blockage"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

set rx_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rx_i\[*}]]
set tx_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {tx_i\[*}]]
set south rx_valid
for {set bit 0} {$bit < 12} {incr bit} {
  for {set element 0} {$element < $rx_width / 12} {incr element} {
    lappend south "rx_i\[[expr {12 * $element + $bit}]\]" "rx_q\[[expr {12 * $element + $bit}]\]"
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  for {set element 0} {$element < $tx_width / 16} {incr element} {
    lappend south "tx_i\[[expr {16 * $element + $bit}]\]" "tx_q\[[expr {16 * $element + $bit}]\]"
  }
}
lappend south tx_valid
result [expr {[llength $south] == 226}] "[llength $south] sample pins"

set xs {}
set on_edge 1
foreach name $south {
  set box [pin_box $name]
  if {$box eq "" || [$box yMin] != [$die yMin]} {
    set on_edge 0
    continue
  }
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
result $on_edge "every sample pin on the south edge"
set ordered 1
set pitches {}
for {set index 1} {$index < [llength $xs]} {incr index} {
  set step [expr {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]]}]
  if {$step <= 0} {
    set ordered 0
  }
  lappend pitches $step
}
result $ordered "sample pins in the front-end block's order, west to east"
set pitches [lsort -integer -unique $pitches]
result [expr {[llength $pitches] == 1}] "sample pins evenly spaced ([join [lmap pitch $pitches {microns $pitch}] {, }] um)"
if {[llength $xs]} {
  set west_margin [expr {[lindex $xs 0] - [$die xMin]}]
  set east_margin [expr {[$die xMax] - [lindex $xs end]}]
  result [expr {abs($west_margin - $east_margin) <= [lindex $pitches 0]}] "sample pins centred on the south edge"
}

set stray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
          lappend stray $name
        }
      }
    }
    continue
  }
  if {$name in $south} continue
  set box [pin_box $name]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$box eq "" || [$box xMin] != [$die xMin] || $layer ni {met1 met2 met3 met4}} {
    lappend stray $name
  }
}
result [expr {[llength $stray] == 0}] "other signal pins on the west edge below met5, supplies on met5 at west and east edges ([lrange $stray 0 4])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] eq "met5"} {
      incr high
    }
  }
}
result [expr {$high == 0}] "no signal wire on met5 ($high)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next scan input, or the chain's output port, that a net reaches
# through buffers alone
proc scan_next {net output} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$output in [$net getBTerms]} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# Net before any buffers that drive it
# The depth bound only stops a loop: repair's scan enable tree reaches 17
# buffers deep in r19
proc before_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|dlygate|clkbuf)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver getFirstInput] getNet]
  }
  return $net
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_masters [dict values $scan_map]
set plain_masters [dict keys $scan_map]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    incr scan_flops
  } elseif {$master in $plain_masters} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops left"

set enable [before_buffers [[$block findBTerm $scan_enable_port] getNet]]
set chained 0
set chain_count 0
foreach {chain clock} $scan_chains {
  set input [$block findBTerm "$scan_in_port\[$chain\]"]
  set output [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    result 0 "chain $chain has both ports connected"
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  set last ""
  set broken ""
  while 1 {
    set next [scan_next $net $output]
    if {$next eq "port"} break
    if {$next eq ""} {
      set broken "breaks after [$net getName]"
      break
    }
    incr length
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      set broken "loops or ends open"
      break
    }
  }
  result [expr {$broken eq "" && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops $broken"
  result [expr {[lsort -unique $clocks] eq $clock}] "chain $chain clocked by $clock alone ([lsort -unique $clocks])"
  if {$last ne ""} {
    result [expr {![string match $sync_first_stage [$last getName]]}] "chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
  incr chained $length
  incr chain_count
}
result [expr {$chain_count == 8}] "$chain_count chains"
result [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

set enabled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [before_buffers $net] eq $enable} {
      incr enabled
    }
  }
}
result [expr {$enabled == $scan_flops}] "scan enable reaches every scan flop ($enabled)"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
