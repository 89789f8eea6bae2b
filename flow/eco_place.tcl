# ============================================================================
# eco_place.tcl  ECO cells into the routed base, placed and globally routed
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_repair_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report [open $flow_dir/reports/eco_place.rpt w]

# Setup and hold at both corners, in ns
proc corner_slacks {} {
  set result {}
  foreach corner {slow fast} {
    foreach {check flag} {setup -max hold -min} {
      dict set result $corner $check [worst_slack $flag -corner $corner]
      dict set result $corner ${check}_tns [total_negative_slack $flag -corner $corner]
    }
  }
  return $result
}

# Timing cells of database names. A cell made in this session is not found
# under its escaped brackets, so each bracket is matched as any character.
proc sta_cells {names} {
  set cells {}
  foreach name $names {
    lappend cells [get_cells [string map {\\[ ? \\] ?} $name]]
  }
  return $cells
}

proc report_line {text} {
  puts $::report $text
  puts "eco_place: $text"
}

# ----------------------------------------------------------------------------
# Base timing
# ----------------------------------------------------------------------------

# Before and after are both taken on placement parasitics; the extracted
# figures come from the route ECO stage and the sign-off of both layouts.
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
estimate_parasitics -placement
set timing_before [corner_slacks]

# Global routing follows the patch and its placement, so that the nets
# that the patch makes and changes get guides around the base's. The
# global router takes up only nets that it has seen made, or that have
# guides: marked again in a later session, 306 of the 468 ECO nets got no
# guide and were left unrouted without a marker (runs/eco_clamp_trial.rst,
# section 10). Repair runs after global routing has ended, since each move
# that it tries and takes back while routing follows cost that net its
# wires (about 500 more nets to route, whose route then stood at 8,564
# markers); its cells are sized, not buffered, so that every net it
# changes has a guide to be marked again in the route session.
global_route -start_incremental


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $::env(ECO_PATCH)

set changed_nets {}
proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed_nets [$net getName] 1
  }
}

proc patch_net {reference} {
  lassign $reference kind name
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_place: no net $name for a $kind reference"
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_place: [$inst getName] has no pin $pin"
  }
  touch_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

# Scan flops of the chains that lose a register pass their input on
foreach name $eco_chain_removed {
  set inst [$block findInst $name]
  set input [[$inst findITerm SCD] getNet]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      connect_pin [$iterm getInst] SCD $input
    }
  }
  foreach bterm [[[$inst findITerm Q] getNet] getBTerms] {
    touch_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $input
    touch_net $input
  }
}

# Dead cones
set removed 0
foreach name [concat $eco_remove $eco_chain_removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_place: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco_place: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# New cells, then new flops on their scan twins
set new_names {}
proc create_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_place: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco_place: cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_names $name
  return $inst
}

foreach entry $eco_cells {
  lassign $entry name master_name connections
  set inst [create_cell $name $master_name]
  foreach {pin reference} $connections {
    connect_pin $inst $pin [patch_net $reference]
  }
}

set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name connections root
  if {![dict exists $scan_map $master_name]} {
    error "eco_place: $name is a $master_name, which has no scan twin"
  }
  set inst [create_cell $name [dict get $scan_map $master_name]]
  foreach {pin reference} $connections {
    connect_pin $inst $pin [patch_net $reference]
  }
  lappend new_flops [list $inst $root]
}

foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_place: no cell $name to reconnect"
  }
  connect_pin $inst $pin [patch_net $reference]
}

foreach entry $eco_port_reconnect {
  lassign $entry name reference
  set bterm [$block findBTerm $name]
  set net [patch_net $reference]
  touch_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  touch_net $net
}

# Nets that the sweep left with no pin
set nets_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Gate or port that a clock net comes from, through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      return "gate:[$driver getName]"
    }
    if {![regexp {__(clk)?(buf|inv|dlygate)} $master]} {
      return "logic:[$driver getName]"
    }
    set net [[$driver getFirstInput] getNet]
  }
  return "deep"
}

# Port at the top of a gate or port source
proc clock_port_of {source} {
  if {[string match port:* $source]} {
    return [string range $source 5 end]
  }
  if {[string match gate:* $source]} {
    set gate [$::block findInst [string range $source 5 end]]
    return [clock_port_of [clock_source [[$gate findITerm CLK] getNet]]]
  }
  return ""
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
set is_new {}
foreach name $new_names {
  lappend new_insts [$block findInst $name]
  dict set is_new $name 1
}

# Leaf nets of the tree: nets that reach flop clock pins, by source, with
# the centre of their sinks
set leaves {}
set scan_masters [dict values $scan_map]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  if {[dict exists $is_new [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [list [clock_source $net] 0 0.0 0.0]
  }
  lassign [dict get $leaves $name] source count sum_x sum_y
  lassign [pin_point [$inst findITerm CLK]] x y
  dict set leaves $name [list $source [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Each new cell goes to the median, in x and in y apart, of the centres of
# its nets, each net's centre taken over its other pins, new cells counted at
# their last estimate, over a few sweeps. Cells in fixed keep their
# estimate. The mean of all the pins let a net of many loads outweigh the
# others: the CLAMP read-back selects, whose read-select input and output
# lie beside the read-data flops, were drawn about 470 um toward the nine
# loads of their shared read strobe and the CLAMP flops, and stage E's
# compare cells about 200 um from their resolvers, so that the base's
# short nets into them grew by up to 650 um in the ECO's route.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}
proc spread {fixed} {
  for {set sweep 0} {$sweep < 20} {incr sweep} {
    foreach inst $::new_insts {
      if {[dict exists $fixed [$inst getName]]} continue
      set centres_x {}
      set centres_y {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq [$inst getName]} continue
          if {[dict exists $::is_new $other_name]} {
            if {![dict exists $::estimate $other_name]} continue
            lassign [dict get $::estimate $other_name] x y
          } else {
            lassign [pin_point $other] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        if {$count} {
          lappend centres_x [expr {$sum_x / $count}]
          lappend centres_y [expr {$sum_y / $count}]
        }
      }
      if {[llength $centres_x]} {
        dict set ::estimate [$inst getName] [list [median $centres_x] [median $centres_y]]
      }
    }
  }
}

set estimate {}
spread {}

# A new flop sits at the middle of the nearest leaf of its own gate, so that
# its clock wire stays as short as its neighbours'. A leaf with one sink is a
# local buffer for a slow pin, and serves only when no other leaf does. A
# leaf takes new sinks up to a few more than the tree's cluster size, so
# that its slew stays near the others', and never past the fanout limit of
# 20: with the median placement eight of E's copy flops joined one leaf,
# which came to 25 loads, and the repair's fanout buffer then split that
# clock net, which the frozen clock tree forbids (runs/eco_clamp_trial.rst,
# section 15).
# The fanout counts every load of the leaf's net, its buffers and
# inverters too.
set eco_leaf_fanout 20
set leaf_limit [expr {$cts_cluster_size + 4}]
set leaf_loads {}
foreach name [dict keys $leaves] {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  dict set leaf_loads $name $loads
}
set flop_leaves {}
set fixed {}
set leaf_added {}
foreach entry $new_flops {
  lassign $entry inst root
  if {![dict exists $estimate [$inst getName]]} {
    error "eco_place: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimate [$inst getName]] x y
  set best ""
  foreach {minimum limit} [list 2 $leaf_limit 1 $leaf_limit 1 1000000] {
    dict for {name data} $leaves {
      lassign $data source count sum_x sum_y
      set added [expr {[dict exists $leaf_added $name] ? [dict get $leaf_added $name] : 0}]
      if {$source ne $root || $count < $minimum || $count + $added >= $limit
          || [dict get $leaf_loads $name] + $added >= $eco_leaf_fanout} continue
      set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "eco_place: no clock leaf of $root for [$inst getName]"
  }
  dict incr leaf_added $best
  lassign [dict get $leaves $best] source count sum_x sum_y
  dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set flop_leaves [$inst getName] [list $best [expr {$best_distance / double($units)}]]
  dict set fixed [$inst getName] 1
}
spread $fixed

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------

# Each new cell at the mean of its pins put two hundred of them into about
# 60 x 100 um beside stage E, where the legalizer filled every free site and
# the router met thousands of markers in that one window (runs/
# eco_clamp_trial.rst, section 10). Each new cell therefore goes to the
# nearest bin of 10 x 10 um whose row area stays under a fill limit with
# the base's cells, its own padding counted. New flops go first, since
# they stay near their clock leaf. A single limit does not serve: at 0.62
# the window around stage E still held about 240 new cells and the router
# stalled there at about 3,000 markers, and at 0.50 setup fell to -5.7 ns
# before repair (-1.39 ns after), since stage E's loop path (DR-6) was
# spread with the rest. Each cell's setup slack is therefore taken with
# every new cell at its estimate: cells under eco_critical_slack go next,
# worst first, up to eco_bin_fill; the others, about half of the patch
# with slack of 1 ns or more at their estimates, go last and only where
# the fill stays under eco_spare_fill.
set eco_bin_um    10.0
set eco_bin_fill       0.62
set eco_spare_fill     0.45
set eco_critical_slack 1.0
set eco_padding   1
set bin   [expr {int($eco_bin_um * $units)}]
set core  [$block getCoreArea]
set bx0   [$core xMin]
set by0   [$core yMin]
set nbx   [expr {([$core xMax] - $bx0) / $bin + 1}]
set nby   [expr {([$core yMax] - $by0) / $bin + 1}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Area of a box in each bin that it overlaps, added to an array
proc add_box {name x0 y0 x1 y1} {
  upvar #0 $name area
  for {set i [expr {max(0, ($x0 - $::bx0) / $::bin)}]} {$i <= min($::nbx - 1, ($x1 - 1 - $::bx0) / $::bin)} {incr i} {
    set left  [expr {max($x0, $::bx0 + $i * $::bin)}]
    set right [expr {min($x1, $::bx0 + ($i + 1) * $::bin)}]
    for {set j [expr {max(0, ($y0 - $::by0) / $::bin)}]} {$j <= min($::nby - 1, ($y1 - 1 - $::by0) / $::bin)} {incr j} {
      set bottom [expr {max($y0, $::by0 + $j * $::bin)}]
      set top    [expr {min($y1, $::by0 + ($j + 1) * $::bin)}]
      if {$right > $left && $top > $bottom} {
        set key $i,$j
        if {![info exists area($key)]} {
          set area($key) 0.0
        }
        set area($key) [expr {$area($key) + double($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_box row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array set used_area {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  set box [$inst getBBox]
  add_box used_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc bin_fill {key} {
  if {![info exists ::row_area($key)] || $::row_area($key) <= 0} {
    return 2.0
  }
  set used [expr {[info exists ::used_area($key)] ? $::used_area($key) : 0.0}]
  return [expr {$used / $::row_area($key)}]
}

# Setup slack of each new cell with every new cell at its estimate, its
# flops on their leaves
foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
foreach entry $new_flops {
  lassign $entry inst root
  connect_pin $inst CLK [$block findNet [lindex [dict get $flop_leaves [$inst getName]] 0]]
}
estimate_parasitics -placement
set cell_slack {}
foreach inst $new_insts {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta_cells [list [$inst getName]]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  dict set cell_slack [$inst getName] $worst
}

set ordered {}
set is_ordered {}
foreach entry $new_flops {
  lappend ordered [lindex $entry 0]
  dict set is_ordered [[lindex $entry 0] getName] 1
}
set by_slack {}
foreach inst $new_insts {
  if {![dict exists $is_ordered [$inst getName]]} {
    lappend by_slack [list [dict get $cell_slack [$inst getName]] $inst]
  }
}
set critical_count 0
foreach entry [lsort -real -index 0 $by_slack] {
  lappend ordered [lindex $entry 1]
  if {[lindex $entry 0] < $eco_critical_slack} {
    incr critical_count
  }
}
set fill_before {}
set moved_by {}
foreach inst $ordered {
  set name [$inst getName]
  if {![dict exists $estimate $name]} {
    error "eco_place: $name connects to nothing placed"
  }
  lassign [dict get $estimate $name] x y
  set i0 [expr {max(0, min($nbx - 1, (int($x) - $bx0) / $bin))}]
  set j0 [expr {max(0, min($nby - 1, (int($y) - $by0) / $bin))}]
  lappend fill_before [bin_fill $i0,$j0]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth] + 2 * $eco_padding * $site_width) * [$master getHeight]}]
  set limit [expr {[dict get $cell_slack $name] < $eco_critical_slack || [dict exists $is_ordered $name]
                   ? $eco_bin_fill : $eco_spare_fill}]
  set best ""
  for {set ring 0} {$ring <= 40 && $best eq ""} {incr ring} {
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
        if {max(abs($i - $i0), abs($j - $j0)) != $ring || $i < 0 || $j < 0 || $i >= $nbx || $j >= $nby} continue
        if {![info exists row_area($i,$j)]} continue
        set used [expr {[info exists used_area($i,$j)] ? $used_area($i,$j) : 0.0}]
        if {$used + $area > $limit * $row_area($i,$j)} continue
        set cx [expr {$bx0 + ($i + 0.5) * $bin}]
        set cy [expr {$by0 + ($j + 0.5) * $bin}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $i $j $cx $cy]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_place: no bin with room within 400 um of $name"
  }
  lassign $best i j cx cy
  set used_area($i,$j) [expr {([info exists used_area($i,$j)] ? $used_area($i,$j) : 0.0) + $area}]
  dict set estimate $name [list $cx $cy]
  lappend moved_by [expr {$best_distance / double($units)}]
}
set fill_before [lsort -real $fill_before]
set moved_by [lsort -real $moved_by]
set room_report [format "bins of %.0f um, fill limit %.2f for the %d flops and %d cells under %.1f ns of setup slack, %.2f for the other %d; base fill at the cells' estimates: median %.2f, worst %.2f; cells moved from their estimate by median %.1f um, worst %.1f um" \
  $eco_bin_um $eco_bin_fill [llength $new_flops] $critical_count $eco_critical_slack $eco_spare_fill \
  [expr {[llength $new_insts] - [llength $new_flops] - $critical_count}] \
  [lindex $fill_before [expr {[llength $fill_before] / 2}]] [lindex $fill_before end] \
  [lindex $moved_by [expr {[llength $moved_by] / 2}]] [lindex $moved_by end]]
puts "eco_place: $room_report"

foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clocks of the new flops
# ----------------------------------------------------------------------------
set clock_report {}
foreach entry $new_flops {
  lassign $entry inst root
  lassign [dict get $flop_leaves [$inst getName]] leaf distance
  connect_pin $inst CLK [$block findNet $leaf]
  lappend clock_report [format "%-50s %-50s %7.1f um from the estimate" [$inst getName] $leaf $distance]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop goes into a chain just ahead of the nearest scan flop of
# the same clock port. It takes that flop's scan input net, hold buffers
# included, and drives its scan input, so no chain gets a new end.
set scan_report {}
foreach entry $new_flops {
  lassign $entry inst root
  set port [clock_port_of $root]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach other [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$other getMaster] getName]] < 0} continue
    if {[dict exists $is_new [$other getName]]} continue
    set other_box [$other getBBox]
    set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_port_of [clock_source [[$other findITerm CLK] getNet]]] ne $port} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco_place: no chain on $port for [$inst getName]"
  }
  set scan_input [[$best findITerm SCD] getNet]
  connect_pin $inst SCD $scan_input
  connect_pin $inst SCE [[$best findITerm SCE] getNet]
  connect_pin $best SCD [[$inst findITerm Q] getNet]
  lappend scan_report [format "%-50s ahead of %s" [$inst getName] [$best getName]]
}

# ----------------------------------------------------------------------------
# Legalization of the new cells alone
# ----------------------------------------------------------------------------

# Every other cell is locked while the placer runs, and gets its own
# status back afterwards
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status ni {LOCKED FIRM COVER}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
# A free site on each side of every new cell keeps its pins reachable for
# the router in the dense band (eco_padding, set with the bins above)
set_placement_padding -instances [sta_cells $new_names] -left $eco_padding -right $eco_padding
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
connect_supplies
check_supplies eco_place
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt

estimate_parasitics -placement
set timing_after [corner_slacks]

# ----------------------------------------------------------------------------
# Local repair
# ----------------------------------------------------------------------------

# Repair runs only where the ECO made a check worse than the base had it,
# so that it works on the new paths and leaves the rest as routed
proc worse {after before} {
  return [expr {$after < 0 && $after < $before - 0.001}]
}
set repair_setup [worse [dict get $timing_after slow setup] [dict get $timing_before slow setup]]

# Hold is left to the repair stage, which mends it on the extracted route
# with a delay cell an endpoint. Hold repair here fixed every endpoint under
# zero on placement parasitics: in r19 it added 29 buffers, most on base
# paths that hold +0.017 ns on the base's extraction, and left the size
# goal nine cells of room after the first repair round.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -max_utilization $repair_max_util \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

  # A base cell that repair sized is held where it stands when its row
  # has room for the new size there (the gap to the next cell on its
  # right, or to the row's end), and gets its old size back when not:
  # the size goal counts every moved base cell, and these sizes rest on
  # placement parasitics, which the route changes (setup -0.006 ns here,
  # -5.305 ns on the route's extraction). In the layout of commit 056899f
  # the legalizer moved 11 base cells that this repair had sized. The
  # ECO's repair stage sizes again on the extracted route.
  set next_x {}
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$inst getName]]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend rows [$row_box yMin] [list [$row_box xMax] ""]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {y members} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] ""]
      }
    }
  }
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set name [lindex $members $k 1]
      if {$name ne ""} {
        dict set next_x $name [lindex $members $k+1 0]
      }
    }
  }
  set sized_in_place {}
  set sizes_undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict exists $is_new $name]} continue
    set old_master [dict get $masters_before $name]
    if {$old_master eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    if {[dict exists $next_x $name] && [$box xMin] + [[$inst getMaster] getWidth] <= [dict get $next_x $name]} {
      dict set sized_in_place $name 1
    } else {
      replace_cell [sta_cells [list $name]] [lindex [get_lib_cells */$old_master] 0]
      incr sizes_undone
    }
  }
  report_line "base cells sized in place by placement repair: [dict size $sized_in_place], sizes undone for want of room: $sizes_undone"

  # New repair cells and resized cells are legalized, everything else held
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend new_names $name
      dict set is_new $name 1
      continue
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName] && ![dict exists $sized_in_place $name]} continue
    if {[dict exists $is_new $name]} continue
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM COVER}} {
      dict set statuses $name $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  connect_supplies
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && ![dict exists $is_new $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch_net $net
      }
    }
  }
  estimate_parasitics -placement
  set timing_after [corner_slacks]
}
check_constraints eco_place

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again whole
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Counts against the base
# ----------------------------------------------------------------------------
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  set box [$inst getBBox]
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$x != [$box xMin] || $y != [$box yMin]} {
    incr moved
  }
}

report_line [format "%-28s %8d" "cells added" $added]
report_line [format "%-28s %8d" "cells moved" $moved]
report_line [format "%-28s %8d" "cells resized" $resized]
report_line [format "%-28s %8d" "cells removed" $removed]
report_line [format "%-28s %8d" "nets removed" $nets_removed]
report_line [format "%-28s %8d" "nets to route" [dict size $changed_nets]]
report_line [format "%-28s %8s" "setup repair" [expr {$repair_setup ? "run" : "not needed"}]]
report_line [format "%-28s %8s" "hold repair" "left to the repair stage"]
report_line ""
report_line "Worst slack and total negative slack on placement parasitics, ns"
report_line [format "%-8s %-6s %10s %10s %10s %10s" corner check before after "tns before" "tns after"]
foreach corner {slow fast} {
  foreach check {setup hold} {
    report_line [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f" $corner $check \
      [dict get $timing_before $corner $check] [dict get $timing_after $corner $check] \
      [dict get $timing_before $corner ${check}_tns] [dict get $timing_after $corner ${check}_tns]]
  }
}
report_line ""
report_line "Room: $room_report"
report_line ""
report_line "Clock leaves of the new flops"
foreach line $clock_report {
  report_line $line
}
report_line ""
report_line "Scan positions of the new flops"
foreach line $scan_report {
  report_line $line
}
close $report

# Paths through the ECO's cells at the slow corner
utl::redirectFileBegin $flow_dir/reports/eco_paths.rpt
report_checks -path_delay max -corner slow -through [sta_cells $new_names] -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -through [sta_cells $new_names] -group_path_count 5 -digits 3
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Database, DEF and the nets to route
# ----------------------------------------------------------------------------
set handle [open $flow_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle
set handle [open $flow_dir/eco_cells.txt w]
foreach name $new_names {
  if {[$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle
write_db $flow_dir/5_1_eco.odb
write_def $flow_dir/5_1_eco.def
