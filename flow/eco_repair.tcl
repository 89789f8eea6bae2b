# ============================================================================
# eco_repair.tcl  Setup, slew, capacitance and fanout misses of the ECO,
#                 sized on its extracted route
# ============================================================================

# The ECO's route left stage E's patch cells driving the released region's
# new wires: at sign-off of that route setup was -5.305 ns at ss and 900
# pins were over the slew limit, on patch cells of the weakest drive
# (an a2111oi_0 carrying 44 fF: 5.2 ns of slew) and on wires that the
# crowded window beside stage E made up to four times their pins' span
# (runs/eco_clamp_trial.rst, section 11). The flow's route ECO stage, which
# splits such nets with large buffers, took 193 buffers and its
# incremental route of 685 nets stood at 11,481 markers after one
# iteration, so the ECO sizes first and buffers only what sizing cannot
# mend, and its changed nets are routed by the ECO's route stage
# (eco_route.tcl), with the nets near them released and new guides.
#
# Every patch cell of the weakest drive (_0) first gets the next drive of
# its function, but for those on short paths, whose hold slack a faster
# cell would take; drivers over the fanout limit give their loads with the
# most slack to a buffer; each driver over the slew or capacitance limit
# grows a step at a time; one that cannot grow (a base flop, the largest
# drive of its function) gives its loads but the most critical to a
# buffer; and on the worst path to each endpoint under the setup margin the
# stages are tried a step up, largest delay first, and a step is kept only
# where the endpoint gains. Cells of the clock trees and the base's flops
# are not sized. A sized cell keeps the extracted wires of its nets, so
# each pass sees their real loads. Cells change by the database's own
# calls: the resizer's repair commands run on read parasitics (repair_design
# added 83 buffers here, over the ECO's size goal), but stop with EST-0104
# once a cell has changed in the session.
#
# ECO_REPAIR_STEP "size" reads ECO_REPAIR_FROM.odb with reports/
# FROM_slow.spef and FROM_fast.spef, legalizes the changed cells with all
# others locked and writes ECO_REPAIR_TO_sized.odb, with the changed cells
# in TO_cells.txt and their nets, whose wires it removes, in TO_nets.txt.
# Step "report" reads ECO_REPAIR_FROM.odb and its extraction and reports
# timing and the limits into reports/FROM_repair.rpt.

set repair_step [expr {[info exists ::env(ECO_REPAIR_STEP)] ? $::env(ECO_REPAIR_STEP) : ""}]
if {$repair_step ni {size report}} {
  error "eco_repair: ECO_REPAIR_STEP must be size or report, not '$repair_step'"
}
source flow/open.tcl
source flow/backend_settings.tcl
set repair_from $::env(ECO_REPAIR_FROM)
set repair_to   [expr {$repair_step eq "size" ? $::env(ECO_REPAIR_TO) : ""}]
read_db $flow_dir/$repair_from.odb
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/reports/${repair_from}_$corner.spef
}

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read, so it is read again on the extraction
read_sdc $flow_sdc

# ECO_REPAIR_SLEW_LIMIT (ns) sets a tighter slew limit for the size step
# of a later round, so that it also mends pins that meet the sign-off's
# limit by less than the route of its own nets may take: in r17 a flop's
# far loads stood at 0.7499 ns in the round's extraction and at 0.750012
# ns at sign-off (runs/eco_clamp_trial.rst, section 17). The report step
# keeps the constraints' limit.
if {$repair_step eq "size" && [info exists ::env(ECO_REPAIR_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_REPAIR_SLEW_LIMIT) [current_design]
  puts "eco_repair: slew limit of this round $::env(ECO_REPAIR_SLEW_LIMIT) ns"
}

# Violator lines of report_check_types, as {line name} pairs. OpenSTA
# leaves the slack column blank for a fanout one over its limit ("20 21
# (VIOLATED)"), and a pattern that wanted the figure skipped two such
# drivers without a word (runs/eco_clamp_trial.rst, section 12), so the
# slack is optional and a VIOLATED line that the pattern does not read
# stops the stage.
proc parse_violators {text} {
  set pairs [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+(?:-[\d.]+\s+)?\(VIOLATED\)$} $text]
  set lines [regexp -all -line {\(VIOLATED\)} $text]
  if {[llength $pairs] / 2 != $lines} {
    error "eco_repair: read [expr {[llength $pairs] / 2}] of $lines violator lines"
  }
  return $pairs
}

# Pins over the slew or capacitance limit, as {line name} pairs
proc violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [parse_violators [utl::teeStringEnd]]
}

# Driver pins over the fanout limit, as {line name} pairs
proc fanout_violators {} {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  return [parse_violators [utl::teeStringEnd]]
}

# Worst slack by a full path search; worst_slack read -7.3 ns here after
# the edits while the worst path had +0.059 ns
proc path_slack {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}

proc report_repair {label} {
  puts "eco_repair: $label: setup [format %.3f [path_slack max]] ns, hold [format %.3f [path_slack min]] ns,\
[expr {[llength [violators]] / 2}] slew and capacitance misses, [expr {[llength [fanout_violators]] / 2}] fanout misses"
}
report_repair "before"

if {$repair_step eq "report"} {
  utl::redirectFileBegin $flow_dir/reports/${repair_from}_repair.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
  utl::redirectFileEnd
  exit
}

# Pins by their reported names; only the instance part is escaped
proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_part pin_part]} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_part]/$pin_part"]
}

# Cells of the clock trees, which the tree stage balanced, by name
proc tree_cell {inst_name} {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  return [expr {[regexp {^(clkbuf_|clock_|delaybuf_)|_port_buffer} [file tail $inst_name]]
                || [string match *dlclkp* $master]}]
}

# Cells that are not sized: the trees' and the base's flops, the trees'
# sinks. The ECO's own flops (the CLAMP register and the clamped error's
# pipeline) may grow: each drives up to 13 patch cells, and their clock
# pins load the leaves alike at every drive.
set handle [open $flow_dir/eco_cells.txt r]
set eco_flops {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set eco_flops $name 1
}
close $handle
proc clock_cell {inst_name} {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  return [expr {[tree_cell $inst_name] || ([string match *df* $master] && ![dict exists $::eco_flops $inst_name])}]
}

# The goal counts moved cells with the added ones, so a base cell that
# grows is held where it stands when its row has room for it there (the gap
# to the next cell on its right, or to the end of its row). One without
# room grows and is moved by the legalizer: held to its place, 57 drivers
# stayed over a limit and setup at -1.28 ns before the route, against 39
# and +0.228 ns when they may move (42 base cells moved, 33 buffers added).
# ECO_REPAIR_BASE_MOVE=0 holds them all.
set base_may_move [expr {![info exists ::env(ECO_REPAIR_BASE_MOVE)] || $::env(ECO_REPAIR_BASE_MOVE)}]
set is_eco_cell $eco_flops
set next_x {}
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend rows [$row_box yMin] [list [$row_box xMax] ""]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    dict for {y members} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] ""]
      }
    }
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$inst getName]]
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
unset rows
set grown_in_place {}
set grown_moving {}

proc fits_here {inst master} {
  set name [$inst getName]
  if {![dict exists $::next_x $name]} {
    return 0
  }
  set box [$inst getBBox]
  return [expr {[$box xMin] + [$master getWidth] <= [dict get $::next_x $name]}]
}
proc fits_in_place {inst master} {
  return [expr {[dict exists $::is_eco_cell [$inst getName]] || $::base_may_move || [fits_here $inst $master]}]
}

# A base cell that grew where it stands is held there while the legalizer
# runs; one that grew without room (ECO_REPAIR_BASE_MOVE) moves
proc note_grown {inst} {
  dict set ::resized [$inst getName] 1
  if {![dict exists $::is_eco_cell [$inst getName]] && [fits_here $inst [$inst getMaster]]} {
    dict set ::grown_in_place [$inst getName] 1
  } else {
    dict unset ::grown_in_place [$inst getName]
  }
}

set resized {}
proc size_up {inst_name} {
  set cell [get_cells -quiet [string map {\\ "" [ ? ] ?} $inst_name]]
  if {[llength $cell] != 1} {
    error "eco_repair: no single cell $inst_name"
  }
  return [size_up_cell $cell]
}

# The next drive of the cell's own function that it may take, or ""
proc bigger_master {cell} {
  set master [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [$inst getName]]} {
    return ""
  }
  foreach size {1 2 4 6 8 12 16} {
    if {$size > $drive && [llength [get_lib_cells -quiet */${base}_$size]]} {
      set bigger [[ord::get_db] findMaster ${base}_$size]
      if {![fits_in_place $inst $bigger]} {
        return ""
      }
      return $bigger
    }
  }
  return ""
}

# One size down, for a stage that is slower a size up into a light load
proc smaller_master {cell} {
  set master [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [$inst getName]]} {
    return ""
  }
  foreach size {16 12 8 6 4 2 1} {
    if {$size < $drive && [llength [get_lib_cells -quiet */${base}_$size]]} {
      return [[ord::get_db] findMaster ${base}_$size]
    }
  }
  return ""
}

proc size_up_cell {cell} {
  set bigger [bigger_master $cell]
  if {$bigger eq ""} {
    return 0
  }
  # The database's own swap: after the resizer's replace_cell on read
  # parasitics its later commands stop (EST-0104)
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster $bigger
  note_grown $inst
  return 1
}

# Each cell's place and master before any edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set split_drivers {}
proc can_grow {cell} {
  return [expr {[bigger_master $cell] ne ""}]
}

# The patch's cells of the weakest drive, but for those on short paths,
# whose hold slack a faster cell would take
set hold_guard 0.05
set weakest 0
set kept_for_hold 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* [file tail $name]] && [string match *_0 [[$inst getMaster] getName]]} {
    set output [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
    if {[llength $output] && [get_property [lindex $output 0] slack_min] < $hold_guard} {
      incr kept_for_hold
      continue
    }
    incr weakest [size_up $name]
  }
}
puts "eco_repair: $weakest patch cells of drive 0 sized up, $kept_for_hold kept for hold"

# Fanout: the patch gave some base nets new loads, and ten drivers came
# over the limit of 20 (35 at most). Diodes are not loads here, as the
# sign-off counts them; the timing view counts them and shows 49 drivers
# over. The loads with the most setup slack, the patch's own first, move
# to a buffer beside the driver until the driver keeps 16.
set fanout_limit 20
set fanout_keep 16
set fanout_split 0
foreach {line name} [fanout_violators] {
  set driver [find_pin $name]
  if {![llength $driver]} {
    error "eco_repair: no pin $name"
  }
  set db_driver [sta::sta_to_db_pin $driver]
  # The clock trees are frozen: a leaf over the limit is left to the
  # sign-off, since a buffer here would change the tree
  if {[tree_cell [[$db_driver getInst] getName]]} {
    puts "eco_repair: fanout of $name is a clock tree's, left as it is"
    continue
  }
  set net [$db_driver getNet]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set own [expr {[string match eco_* [file tail [get_full_name [get_cells -of_objects $pin]]]] ? 0 : 1}]
    lappend loads [list $own [expr {-[get_property $pin slack_max]}] $pin]
  }
  set count [llength $loads]
  set cells {}
  foreach load $loads {
    dict set cells [get_full_name [get_cells -of_objects [lindex $load 2]]] 1
  }
  puts "eco_repair: fanout of $name: $count loads on [dict size $cells] cells, diodes left out"
  if {$count <= $fanout_limit} continue
  # Each buffer takes at most fanout_keep + 2 loads, so that it stays
  # under the limit itself: in r16 one buffer took 22 of 37 loads and
  # failed the limit in its turn (runs/eco_clamp_trial.rst, section 16).
  # A driver that keeps more than the limit, its buffers counted, gets
  # another buffer.
  set ordered [lsort -index 0 -integer [lsort -real -index 1 $loads]]
  set kept $count
  set buffers 0
  while {$kept + $buffers > $fanout_limit} {
    set take [expr {min($kept + $buffers + 1 - $fanout_keep, $fanout_keep + 2)}]
    set moved [lrange $ordered 0 [expr {$take - 1}]]
    set ordered [lrange $ordered $take end]
    set kept [expr {$kept - $take}]
    incr buffers
    set cell_name eco_fanout_$fanout_split
    while {[$block findInst $cell_name] ne "NULL"} {
      set cell_name ${cell_name}_
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] $cell_name]
    dict set is_eco_cell $cell_name 1
    set output [odb::dbNet_create $block ${cell_name}_net]
    foreach load $moved {
      set iterm [sta::sta_to_db_pin [lindex $load 2]]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [[$db_driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr fanout_split
  }
}
puts "eco_repair: $fanout_split drivers over the fanout limit given a buffer"

# Drivers of the pins over a limit, on the extracted route; a sized cell
# keeps the extracted wires of its nets, so the passes see real loads
foreach pass {1 2 3 4 5 6} {
  set drivers {}
  foreach {line name} [violators] {
    set pin [find_pin $name]
    if {![llength $pin]} {
      error "eco_repair: no pin $name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set sized 0
  dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    if {[can_grow $cell]} {
      incr sized [size_up_cell $cell]
    }
  }
  puts "eco_repair: pass $pass, [dict size $drivers] drivers of pins over a limit, $sized sized up"
  if {$sized == 0} break
}
# Drivers still over a limit that cannot grow (flops of the base, the
# largest drive of a function, or a base cell without room beside it)
# get a buffer beside them, once each, which takes every load of the net
# and its diodes, so that the driver sees only the buffer's input: the
# driver's net keeps its extracted wire until the route, so a split does
# not show in this session's slews. A split that kept the load with the
# least setup slack on the driver left that load at the end of the long
# wire: at sign-off of commit 056899f the a2111oi_4 eco_1093 drove its
# critical load over 524 um at 2.73 ns of slew, on the worst path
# (runs/eco_clamp_trial.rst, section 13). A driver of one load is left
# to the sizing, as before: the size goal has no room for a buffer each.
# The buffer is made in the database directly, since the resizer's own
# commands stop once a cell has changed on read parasitics (EST-0104).
# ECO_REPAIR_SPLIT=0 leaves them as they are, for a round that may only
# size.
set split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set slew_split 0
# ECO_REPAIR_SPLIT=budget gives no buffer here: every driver that cannot
# grow, of one load or more, waits for the size goal's room below, as a
# later round on a repaired route needs.
set split_mode [expr {[info exists ::env(ECO_REPAIR_SPLIT)] ? $::env(ECO_REPAIR_SPLIT) : 1}]
set may_split [expr {$split_mode ne "budget" && $split_mode}]
set budget_split [expr {$split_mode eq "budget"}]
# The drivers are listed before any split, so that a new buffer, whose
# loads are still listed over the limit, is not split in its turn
set split_candidates {}
foreach {line name} [violators] {
  set pin [find_pin $name]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set split_candidates [get_full_name $driver] 1
  }
}
foreach driver_name [dict keys $split_candidates] {
  foreach driver [get_pins -quiet $driver_name] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {!$may_split || [can_grow $cell] || [tree_cell [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set db_driver [sta::sta_to_db_pin $driver]
    if {[dict exists $split_drivers [$db_driver getName]]} continue
    dict set split_drivers [$db_driver getName] 1
    set loads {}
    set moving {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend moving $load
      if {[string match *diode* [get_property [get_cells -of_objects $load] ref_name]]} continue
      lappend loads $load
    }
    if {[llength $loads] < 2} continue
    set cell_name eco_split_$slew_split
    while {[$block findInst $cell_name] ne "NULL"} {
      set cell_name ${cell_name}_
    }
    puts "eco_repair: slew split of [$db_driver getName] ([[$inst getMaster] getName]), [llength $loads] loads"
    set buffer [odb::dbInst_create $block $split_buffer $cell_name]
    dict set is_eco_cell $cell_name 1
    set output [odb::dbNet_create $block ${cell_name}_net]
    foreach load $moving {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect [$db_driver getNet]
    [$buffer findITerm X] connect $output
    set box [[$db_driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr slew_split
  }
}
puts "eco_repair: $slew_split drivers that cannot grow given a buffer"

# Setup: on the worst path to each endpoint under the margin, the stages
# are tried largest delay first, a step up and then a step down each; a
# step is kept only when the endpoint's slack improves, and a cell is tried
# once a pass. The
# margin leaves room for the route of the changed nets, whose wires the
# sizing cannot see. A cell whose output has less than hold_guard of hold
# slack at the fast corner is left alone.
# ECO_REPAIR_SETUP_MARGIN sets the margin (0.3 ns by default).
set setup_margin_eco [expr {[info exists ::env(ECO_REPAIR_SETUP_MARGIN)] ? $::env(ECO_REPAIR_SETUP_MARGIN) : 0.3}]
set setup_tries 4
set delays_shortened 0
# ECO_REPAIR_DELAY_CELLS=1 lets the setup passes shorten hold delay cells
set shorten_delays [expr {[info exists ::env(ECO_REPAIR_DELAY_CELLS)] && $::env(ECO_REPAIR_DELAY_CELLS)}]
# The next shorter hold delay cell (dlygate4sd3 to sd2 to sd1), or "": the
# base's hold repair put some on paths that the ECO's route made critical
# (lane 2's coefficient_new[24] through hold26406, 1.25 ns, in r17)
proc faster_delay_master {cell} {
  set master [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*)dlygate4sd([23])_1$} $master -> prefix level] || [tree_cell [$inst getName]]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${prefix}dlygate4sd[expr {$level - 1}]_1]
  if {$faster eq "NULL" || ![fits_in_place $inst $faster]} {
    return ""
  }
  return $faster
}
# A step is kept only where it also leaves the slew and capacitance limits
# as they were (no more pins over either limit in the design, no worse
# slew over the limit on the cell's own nets), since a step down that
# gains setup on a long net can push its loads over the slew limit.
set step_slew_limit [sta::max_slew_check_limit]
puts "eco_repair: setup steps held to the slew limit of [format %.3f $step_slew_limit] ns"
proc cell_worst_slew {cell} {
  set worst 0.0
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc limits_state {cell} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [cell_worst_slew $cell]]
}
proc limits_kept {before cell} {
  lassign $before slews caps worst
  lassign [limits_state $cell] slews_now caps_now worst_now
  return [expr {$slews_now <= $slews && $caps_now <= $caps
                && ($worst_now <= $::step_slew_limit || $worst_now <= $worst)}]
}
set steps_refused 0
foreach pass {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -slack_max $setup_margin_eco -sort_by_slack]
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
  # The paths are read in full first: a resize rebuilds the search and
  # leaves the path objects dangling
  set sized 0
  set seen {}
  foreach entry $path_list {
    lassign $entry endpoint_name stages
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} continue
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_margin_eco} continue
    set tries 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if {$tries >= $setup_tries} break
      set pin [get_pins -quiet [lindex $stage 1]]
      if {![llength $pin]} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      set bigger [bigger_master $cell]
      set faster [expr {$bigger eq "" && $shorten_delays ? [faster_delay_master $cell] : ""}]
      if {$faster ne ""} {
        # A hold delay cell of the base on the path gives way to a shorter
        # one where the hold slack through it stays over hold_guard
        incr tries
        set inst [sta::sta_to_db_inst $cell]
        set old [$inst getMaster]
        set limits [limits_state $cell]
        $inst swapMaster $faster
        if {[get_property $endpoint slack_max] > $slack + 0.005 && [get_property $pin slack_min] >= $hold_guard
            && [limits_kept $limits $cell]} {
          note_grown $inst
          incr sized
          incr delays_shortened
          break
        }
        $inst swapMaster $old
        continue
      }
      set smaller [smaller_master $cell]
      if {[get_property $pin slack_min] < $hold_guard} continue
      set inst [sta::sta_to_db_inst $cell]
      set old [$inst getMaster]
      set kept 0
      set limits [limits_state $cell]
      foreach other [list $bigger $smaller] {
        if {$other eq ""} continue
        incr tries
        $inst swapMaster $other
        if {[get_property $endpoint slack_max] > $slack + 0.005} {
          if {[limits_kept $limits $cell]} {
            note_grown $inst
            set kept 1
            break
          }
          incr steps_refused
        }
        $inst swapMaster $old
      }
      if {$kept} {
        incr sized
        break
      }
    }
  }
  puts "eco_repair: setup pass $pass, [llength $path_list] endpoints under $setup_margin_eco ns, $sized cells sized up ($delays_shortened delay cells shortened so far, $steps_refused steps refused for the limits so far), worst [format %.3f [path_slack max]] ns"
  if {$sized == 0} break
}

# Hold: an endpoint under the margin at any corner gets a delay cell ahead
# of its data pin, made in the database like the buffers above, where its
# setup slack leaves room for it
set hold_margin    0.02
set hold_cell      [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set hold_setup_min 1.5
set delayed 0
foreach pass {1 2 3} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    dict set endpoints [get_full_name $pin] $pin
  }
  set added 0
  dict for {name pin} $endpoints {
    if {[get_property $pin slack_max] < $hold_setup_min} {
      puts "eco_repair: hold endpoint $name has only [format %.3f [get_property $pin slack_max]] ns of setup, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set cell_name eco_hold_$delayed
    while {[$block findInst $cell_name] ne "NULL"} {
      set cell_name ${cell_name}_
    }
    set delay [odb::dbInst_create $block $hold_cell $cell_name]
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
  puts "eco_repair: hold pass $pass, [dict size $endpoints] endpoints under $hold_margin ns, $added delay cells added"
  if {$added == 0} break
}

report_repair "after sizing, before the route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Sized and new cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ([lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      || [dict exists $grown_in_place $name]) && [$inst getPlacementStatus] eq "PLACED"} {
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
# The check takes the padding as set; the base's cells were placed with
# their own, which the tie cells' padding here does not describe
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
connect_supplies

# The size goal's remaining room goes to drivers of one load (of any
# number with ECO_REPAIR_SPLIT=budget) that are
# still over a limit and cannot grow, worst slew first: each gets a buffer
# beside it that takes its load and diodes, as the split above does for
# two loads or more. The CLAMP read-back selects (o211ai_4, the largest
# of their function) drove about 505 um to the read-data flops with up
# to 19 diodes at sign-off of commit 056899f (runs/eco_clamp_trial.rst,
# section 13). The room is counted as the sign-off counts it, against the
# base's database (ECO_REPAIR_BASE_DB): cells added and cells moved, with
# diodes, fill and taps left out, against eco_goal_cells.
set eco_goal_cells 400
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
set single_buffers 0
# A load further than this from its driver is far (below)
set far_load_um 100.0
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
if {[info exists ::env(ECO_REPAIR_BASE_DB)] && ($may_split || $budget_split)} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(ECO_REPAIR_BASE_DB)
  set base_block [[$base_db getChip] getBlock]
  lassign [goal_count $base_block] goal_added goal_moved
  set room [expr {$eco_goal_cells - $goal_added - $goal_moved}]
  puts "eco_repair: against the base, $goal_added cells added and $goal_moved moved, room for $room"
  set singles {}
  foreach {line name} [violators] {
    regexp {^\S+\s+([\d.]+)\s+([\d.]+)} $line -> limit actual
    set value [expr {$actual / max($limit, 1e-9)}]
    set pin [find_pin $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver_name [get_full_name $driver]
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[can_grow $cell] || [tree_cell [$inst getName]] || [[$inst getMaster] isBlock]} continue
      if {[dict exists $split_drivers [[sta::sta_to_db_pin $driver] getName]]} continue
      if {![dict exists $singles $driver_name] || [dict get $singles $driver_name] < $value} {
        dict set singles $driver_name $value
      }
    }
  }
  set ordered {}
  dict for {driver_name value} $singles {
    lappend ordered [list $value $driver_name]
  }
  set new_buffers {}
  set far_dbu [expr {int($far_load_um * [$block getDbUnitsPerMicron])}]
  foreach entry [lsort -real -decreasing -index 0 $ordered] {
    if {$single_buffers >= $room} break
    set driver [get_pins [lindex $entry 1]]
    set db_driver [sta::sta_to_db_pin $driver]
    lassign [$db_driver getAvgXY] - driver_x driver_y
    # Loads and diodes split by their distance from the driver
    set near {}
    set far {}
    set near_loads 0
    set far_loads 0
    set far_x {}
    set far_y {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
      set is_load [expr {![string match *diode* [get_property [get_cells -of_objects $load] ref_name]]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_dbu} {
        lappend far $load
        incr far_loads $is_load
        if {$is_load} {
          lappend far_x $x
          lappend far_y $y
        }
      } else {
        lappend near $load
        incr near_loads $is_load
      }
    }
    set loads [expr {$near_loads + $far_loads}]
    if {$loads < 1 || ($loads > 1 && !$budget_split)} continue
    # A strong driver (drive 4 or more) whose net has loads both near it
    # and far from it gives the far ones to a buffer among them, so that
    # it sees one input at the end of the long wire; in r16's second round
    # a buffer beside a buf_16 that took all of its loads 650 um away drove
    # them at 1.01 ns of slew and made the worst path (runs/
    # eco_clamp_trial.rst, section 16). A strong driver whose loads are all
    # far gets its buffer half way; any other driver gets its buffer beside
    # it, taking every load, as before.
    set driver_master [[[$db_driver getInst] getMaster] getName]
    set strong [regexp {_(4|6|8|12|16)$} $driver_master]
    regexp {_(\d+)$} $driver_master -> driver_drive
    # The buffer is at least as strong as its place asks: one half way
    # drives half the wire and every load, as its driver did, so it takes
    # the driver's drive and at least 8 (a buf_4 half way from a
    # clkbuf_16 drove its six loads at 1.13 ns in r17's first try); one
    # among the far loads drives a buf_8 for more than four of them
    # (in budget mode, which the later rounds use; the first round keeps
    # buf_4)
    set buffer_master $split_buffer
    # A base flop with far loads (ECO_REPAIR_FLOP_BUFFER=DRIVE, later
    # rounds) gets a buffer of that drive beside it that takes the far
    # loads (all of them when none is near), so that the flop drives its
    # near loads and one input over a short wire and the buffer drives the
    # long wire. In r17 a buf_4 at the far loads of the sdfxtp_4 that
    # holds error_i[2] left the flop driving 435 um of wire (0.17 pF) at
    # 0.79 ns of slew, and the third round's buffer beside that buffer
    # changed nothing (runs/eco_clamp_trial.rst, section 17).
    set flop_drive [expr {[info exists ::env(ECO_REPAIR_FLOP_BUFFER)] ? $::env(ECO_REPAIR_FLOP_BUFFER) : 0}]
    set flop_driver [string match *df* $driver_master]
    if {$budget_split && $flop_drive && $flop_driver && $far_loads >= 1} {
      set mode "beside, far loads"
      set moving $far
      if {$near_loads == 0} {
        set moving [concat $near $far]
        set mode "beside, all loads"
      }
      set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$flop_drive]
      set box [[$db_driver getInst] getBBox]
      set place_x [$box xMin]
      set place_y [$box yMin]
    } elseif {$strong && $near_loads >= 1 && $far_loads >= 1} {
      set mode far
      set moving $far
      if {$budget_split && $far_loads > 4} {
        set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
      }
      set place_x [median $far_x]
      set place_y [median $far_y]
    } elseif {$strong && $far_loads >= 1 && $near_loads == 0} {
      set mode half
      set moving [concat $near $far]
      set half_drive 8
      foreach size {12 16} {
        if {$driver_drive >= $size} {
          set half_drive $size
        }
      }
      if {$budget_split} {
        set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$half_drive]
      }
      set place_x [expr {($driver_x + [median $far_x]) / 2}]
      set place_y [expr {($driver_y + [median $far_y]) / 2}]
    } else {
      set mode beside
      set moving [concat $near $far]
      set box [[$db_driver getInst] getBBox]
      set place_x [$box xMin]
      set place_y [$box yMin]
    }
    set cell_name eco_single_$single_buffers
    while {[$block findInst $cell_name] ne "NULL"} {
      set cell_name ${cell_name}_
    }
    puts "eco_repair: buffer for [$db_driver getName] ($driver_master), [format %.2f [lindex $entry 0]] times its limit,\
$loads loads ($far_loads far), placed $mode, [$buffer_master getName]"
    set buffer [odb::dbInst_create $block $buffer_master $cell_name]
    dict set is_eco_cell $cell_name 1
    set output [odb::dbNet_create $block ${cell_name}_net]
    foreach load $moving {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect [$db_driver getNet]
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($place_x)}] [expr {int($place_y)}]
    $buffer setPlacementStatus PLACED
    lappend new_buffers $buffer
    incr single_buffers
  }
  if {[llength $new_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $new_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $tie_cell -left 0 -right 0
    check_placement -verbose
    connect_supplies
  }
  lassign [goal_count $base_block] goal_added goal_moved
  puts "eco_repair: $single_buffers drivers given a buffer in the room; against the base, $goal_added cells added and $goal_moved moved ([expr {$goal_added + $goal_moved}] of $eco_goal_cells)"
  odb::dbDatabase_destroy $base_db
}

# Changed cells and their nets, whose wires go, for the route stage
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
# The ECO's own diodes on those nets go too: they were placed for the old
# wires, and the route stage's antenna rounds place what the new wires need
set diodes_removed 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco_antenna* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr diodes_removed
    }
  }
}
puts "eco_repair: $diodes_removed of the ECO's diodes removed from the nets to route again"
set handle [open $flow_dir/${repair_to}_cells.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $flow_dir/${repair_to}_nets.txt w]
puts $handle [join [lsort [dict keys $nets]] "\n"]
close $handle
set new_cells 0
set sized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr sized_cells
  }
  if {$location ne [$inst getLocation]} {
    incr moved_cells
  }
}
puts "eco_repair: $new_cells cells added ($fanout_split fanout buffers, $slew_split buffers of drivers that cannot grow, $delayed delay cells), $sized_cells sized, $moved_cells moved (new cells included), [dict size $touched] changed or moved, [dict size $nets] nets to route again"
write_db $flow_dir/${repair_to}_sized.odb
