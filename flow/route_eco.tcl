# ============================================================================
# route_eco.tcl  Timing and slew ECO on the extracted route
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
# A second round runs on the first round's extraction, since the first
# cannot time what a moved clock buffer does to the tree until its nets
# are routed and extracted
set eco_from [expr {[info exists ::env(ROUTE_ECO_FROM)] ? $::env(ROUTE_ECO_FROM) : "5_2_route"}]
set eco_to   [expr {[info exists ::env(ROUTE_ECO_TO)] ? $::env(ROUTE_ECO_TO) : "5_3_route_eco"}]
read_db $flow_dir/$eco_from.odb
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the order of every net's wire, which the router then
# reads back as diagonal segments (DRT-1010, runs/r09). The route's
# parasitics therefore come from a session of their own (route_extract.tcl),
# and this one extracts again only after its last route. Nets that the ECO
# changes are estimated from their placement.
estimate_parasitics -placement
proc read_corners {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/reports/${name}_$corner.spef
  }
}

proc report_eco {label} {
  puts "route_eco: $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  puts "route_eco: [regexp -all -line {\(VIOLATED\)$} $text] slew and capacitance violations"
  puts $text
}

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read, so it is read again on the extracted parasitics (read
# on the placement estimates alone, they are off by tenths of a ns).
read_corners $eco_from
read_sdc $flow_sdc
report_eco "before the ECO"

# Each cell's place and master before any edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Global routing follows every edit from here on, so only the nets that
# change get new guides. A full global route on the routed database gave
# the router wires that it could not read back (DRT-1010, runs/r09); the
# incremental one leaves the other nets' guides and wires as they are.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Pins by their reported names. Only the instance part is escaped, since
# an escaped bus index no longer matches a macro's pin (din0[12]).
proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_part pin_part]} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_part]/$pin_part"]
}

# Cells of the clock trees, which the tree stage balanced, are left alone.
# Repair also uses clkbuf cells on data nets, and those may be sized. The
# name is the database's.
proc clock_cell {inst_name} {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  return [expr {[regexp {^(clkbuf_|clock_|delaybuf_)|_port_buffer} [file tail $inst_name]]
                || [string match *dlclkp* $master]}]
}

# Only cells change size here, so the routes of every other net stay as
# extracted. A cell moves up one drive strength of its own function a step.
proc size_up {inst_name} {
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [[sta::sta_to_db_inst $cell] getName]]
      || [string match *dfrtp* $base]} {
    return 0
  }
  foreach size {1 2 4 6 8 12 16} {
    set bigger [get_lib_cells -quiet */${base}_$size]
    if {$size > $drive && [llength $bigger]} {
      replace_cell $cell [lindex $bigger 0]
      dict set ::resized [[sta::sta_to_db_inst $cell] getName] 1
      return 1
    }
  }
  return 0
}

# A full adder, or a gate into a light load, can be faster a step smaller
proc size_down {inst_name} {
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [[sta::sta_to_db_inst $cell] getName]]
      || [string match *dfrtp* $base]} {
    return 0
  }
  foreach size {16 12 8 6 4 2 1} {
    set smaller [get_lib_cells -quiet */${base}_$size]
    if {$size < $drive && [llength $smaller]} {
      replace_cell $cell [lindex $smaller 0]
      dict set ::resized [[sta::sta_to_db_inst $cell] getName] 1
      return 1
    }
  }
  return 0
}

proc size_back {inst_name master} {
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  dict unset ::resized [[sta::sta_to_db_inst $cell] getName]
}

set resized {}

# Slew on nets that sizing cannot mend
#
# The resizer's repair_design was tried here first (runs/r10). Its fanout
# and long-wire buffers, placed on estimated wires, came out slower once
# routed (0.9 ns on two buffers of a stage M path) and left new slew
# misses, so the stage only splits nets itself. A net whose driver is the
# largest of its kind, or whose slow loads are many, gives those loads to
# a buffer beside its driver. This comes ahead of any replace_cell, after
# which the resizer's commands stop with EST-0104.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]] {
    set pin [find_pin $name]
    if {[llength $pin] && [get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}
set split_buffer   sky130_fd_sc_hd__buf_16
set split_min_pins 4
set split_far_um   200.0
set split_half     0
set loads {}
foreach pin [slew_violators] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  dict lappend loads [get_full_name $driver] $pin
}
set split 0
set clock_moved 0
dict for {driver pins} $loads {
  set cell [get_cells -of_objects [find_pin $driver]]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[clock_cell [[sta::sta_to_db_inst $cell] getName]]} {
    # A clock buffer that is already the largest moves to the median of its
    # loads: a buffer added for a far leaf would make that leaf's port
    # registers later and move every port budget with them.
    if {![string match *clkbuf_16 $master]} continue
    set xs {}
    set ys {}
    foreach iterm [[[sta::sta_to_db_pin [find_pin $driver]] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
    $inst setPlacementStatus PLACED
    incr clock_moved
    continue
  }
  set largest [expr {![regexp {^(.*)_(\d+)$} $master -> base drive]
                     || ![llength [get_lib_cells -quiet */${base}_16]] || $drive >= 16}]
  if {!$largest && [llength $pins] < $split_min_pins} continue
  set box [[sta::sta_to_db_pin [find_pin $driver]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  # Slow loads that all lie far from the driver (with the antenna diodes
  # beside them) take a buffer half way to them, since a buffer beside the
  # driver would still drive the whole long wire.
  set far_x {}
  set far_y {}
  set near_loads 0
  foreach pin $pins {
    if {[string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set load_box [[sta::sta_to_db_pin $pin] getBBox]
    set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2000.0}]
    set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2000.0}]
    if {abs($load_x - $x) + abs($load_y - $y) > $split_far_um} {
      lappend far_x $load_x
      lappend far_y $load_y
    } else {
      incr near_loads
    }
  }
  set place beside
  if {[llength $far_x] && !$near_loads} {
    set middle [expr {[llength $far_x] / 2}]
    set x [expr {($x + [lindex [lsort -real $far_x] $middle]) / 2.0}]
    set y [expr {($y + [lindex [lsort -real $far_y] $middle]) / 2.0}]
    set place "half way"
    incr split_half
  }
  puts "route_eco: [llength $pins] slow pins of $driver ($master) to a buffer $place"
  insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name slew_split -net_name slew_split
  incr split
}
puts "route_eco: $split nets split ($split_half with loads far from the driver, half way to them; the others beside their drivers), $clock_moved clock buffers moved to their loads"

# Early registers: in a later round, on the extraction of the earlier one,
# a core-clock register more than skew_early ahead of the registers' mean
# latency at the slow corner gets delay cells ahead of its clock pin until
# it comes within skew_target. The sign-off holds port registers within
# 0.5 ns of their mean. The tree stage does the same on placement
# estimates, which the route moves.
set skew_early  0.45
set skew_target 0.35
set skew_cells  0
if {$eco_from ne "5_2_route"} {
  proc register_latency {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]
  }
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {__s?df} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
    dict set latencies [get_full_name $pin] [register_latency $pin]
  }
  set sum 0.0
  foreach latency [dict values $latencies] {
    set sum [expr {$sum + $latency}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  dict for {name latency} $latencies {
    if {$mean - $latency <= $skew_early} continue
    set pin [find_pin $name]
    for {set step 0} {$step < 3 && $mean - [register_latency $pin] > $skew_target} {incr step} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      insert_buffer -buffer_cell $balance_cell -load_pins $pin -location [list $x $y] \
        -buffer_name clock_delay -net_name clock_delay
      incr skew_cells
      sta::worst_slack_cmd max
    }
    puts [format "route_eco: %-60s %6.3f -> %6.3f ns, mean %6.3f ns" $name $latency [register_latency $pin] $mean]
  }
}
puts "route_eco: $skew_cells delay cells ahead of early registers' clock pins"

set eco_setup_margin 0.05

# Drivers of pins over the slew or capacitance limit
foreach pass {1 2 3 4} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]]
  set drivers {}
  foreach {line name} $violators {
    set pin [find_pin $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    incr sized [size_up $name]
  }
  puts "route_eco: slew pass $pass, [expr {[llength $violators] / 2}] pins over, $sized drivers sized up"
  if {$sized == 0} break
}

# The port budgets count from the mean clock arrival, which a moved clock
# buffer changes, so the constraints are read again before the setup passes.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Setup: on the worst path to each failing endpoint, the stages are tried
# largest delay first, a step up and then a step down each, and a step is
# kept only when the endpoint's slack improves, since a larger full adder
# is slower into a light load. A cell whose output has less than eco_hold_margin of
# hold slack at the fast corner is left alone, because sizing it up would
# break hold on its short paths.
set eco_hold_margin  0.05
set eco_setup_tries  4
foreach pass {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack]
  set path_list {}
  foreach path $paths {
    set stages {}
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
        lappend stages [list [expr {$arrival - $previous_arrival}] [get_full_name $pin]]
      }
      set previous_arrival $arrival
    }
    lappend path_list [list [get_full_name [get_property $path endpoint]] $stages]
  }

  # The paths are read in full first: a hold query or a resize rebuilds
  # the search and leaves the path objects dangling
  set sized 0
  set seen {}
  foreach entry $path_list {
    lassign $entry endpoint_name stages
    set endpoint [find_pin $endpoint_name]
    if {![llength $endpoint]} continue
    set slack [get_property $endpoint slack_max]
    if {$slack >= $eco_setup_margin} continue
    set tries 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if {$tries >= $eco_setup_tries} break
      set pin [find_pin [lindex $stage 1]]
      if {![llength $pin]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      if {[get_property $pin slack_min] < $eco_hold_margin} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set kept 0
      foreach step {size_up size_down} {
        if {![$step $cell]} continue
        incr tries
        if {[get_property $endpoint slack_max] > $slack + 0.005 && [get_property $pin slack_min] >= $eco_hold_margin} {
          set kept 1
          break
        }
        size_back $cell $master
      }
      if {$kept} {
        incr sized
        break
      }
    }
  }
  puts "route_eco: setup pass $pass, [llength $paths] endpoints under $eco_setup_margin ns, $sized cells sized up"
  if {$sized == 0} break
}
puts "route_eco: [dict size $resized] cells sized up"

# Buffer cascades: an endpoint still failing behind a run of buffers takes
# its signal from the earliest of them that stands within cascade_reach of
# it and drives fewer than cascade_loads pins. Only buffers lie between the
# old and the new net, so the logic is kept: a repair's fanout tree can
# run far past an endpoint and back. A branch of 600 um adds about 0.1 pF
# to a strong buffer and a few picoseconds of wire.
set cascade_reach  600.0
set cascade_loads  16
set moved_loads {}
set released_nets {}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set cascade_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend cascade_paths $pins
}
foreach pins $cascade_paths {
  set load [find_pin [lindex $pins end]]
  if {![llength $load] || [get_property $load direction] ne "input"} continue
  set load_iterm [sta::sta_to_db_pin $load]
  set load_inst [$load_iterm getInst]
  if {[dict exists $moved_loads [$load_inst getName]]} continue
  lassign [inst_centre $load_inst] load_x load_y
  set target ""
  for {set k [expr {[llength $pins] - 2}]} {$k >= 1} {incr k -2} {
    set driver [find_pin [lindex $pins $k]]
    if {![llength $driver] || [get_property $driver direction] ne "output"} break
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$driver_inst getMaster] getName]]} break
    lassign [inst_centre $driver_inst] x y
    set net [[sta::sta_to_db_pin $driver] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {abs($x - $load_x) + abs($y - $load_y) <= $cascade_reach && $sinks < $cascade_loads} {
      set target $net
    }
  }
  set old_net [$load_iterm getNet]
  if {$target eq "" || $target eq $old_net} continue
  dict set released_nets [$old_net getName] $old_net
  dict set released_nets [$target getName] $target
  $load_iterm disconnect
  $load_iterm connect $target
  dict set moved_loads [$load_inst getName] [$target getName]
  puts "route_eco: [lindex $pins end] moved from [$old_net getName] to [$target getName]"
}

# Hold: an endpoint under the margin at the fast corner gets a delay cell
# ahead of its data pin where its setup slack leaves room for it. A change
# to a clock net moves its leaves' latency and can break hold. The cell is
# made in the database, since the resizer's commands stop after
# replace_cell.
set hold_margin    0.03
set hold_master    [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set hold_setup_min 1.5
set delayed 0
foreach pass {1 2 3} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    dict set endpoints [get_full_name $pin] $pin
  }
  set added 0
  dict for {name pin} $endpoints {
    if {[get_property $pin slack_max] < $hold_setup_min} {
      puts "route_eco: hold endpoint $name has only [format %.3f [get_property $pin slack_max]] ns of setup, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set cell_name route_hold_$delayed
    while {[$block findInst $cell_name] ne "NULL"} {
      set cell_name ${cell_name}_
    }
    set delay [odb::dbInst_create $block $hold_master $cell_name]
    set output [odb::dbNet_create $block ${cell_name}_net]
    $iterm disconnect
    $iterm connect $output
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    set box [[$iterm getInst] getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    incr delayed
    incr added
  }
  puts "route_eco: hold pass $pass, [dict size $endpoints] endpoints under $hold_margin ns, $added delay cells added"
  if {$added == 0} break
}

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------

# Cells that the ECO did not touch are locked while the new and sized ones
# are legalized, so nothing else moves. The nets of every cell that changed
# or moved lose their wires and take the incremental global routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched $resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set touched $name 1
  }
}
set nets {}
foreach name [dict keys $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $released_nets {
  dict set nets $name $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $touched] cells changed, added or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_3_congestion.rpt

set drc_report $flow_dir/reports/5_3_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1]
proc route_markers {path} {
  set handle [open $path r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
detailed_route {*}$route_args
set markers [route_markers $drc_report]
set round 0
while {[check_antennas -report_file $flow_dir/reports/5_3_antennas_$round.rpt] && $round < $antenna_route_rounds} {
  incr round
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
}
set antennas [check_antennas -report_file $flow_dir/reports/5_3_antennas.rpt]
puts "route_eco: $markers markers, $antennas antenna nets after the route and $round antenna rounds"

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies route_eco
write_db $flow_dir/$eco_to.odb

# Extraction drops the router's patch shapes (1,684 met3 minimum-area
# misses at sign-off, runs/r10), so the database is written before it
source flow/route_extract.tcl
extract_corners $eco_to
read_corners $eco_to
read_sdc $flow_sdc
report_eco "after the ECO"
