# ============================================================================
# eco_repair.tcl  Last slew and capacitance misses of the ECO, on its route
# ============================================================================

# The flow's route ECO stage judges the nets that it changes on placement
# estimates. On the clamped revision it left 18 pins over the slew limit
# and one over the capacitance limit once its route was extracted, all on
# the patch's own smallest cells (an o21ai_0 driving 40 fF: past the end of
# its Liberty table the slew grows to 2.4 ns). A first version of this
# stage sized only the drivers over a limit; sizing them raised their input
# load, and after the route 32 other pins were over (runs/
# eco_clamp_trial.rst, section 10). So every patch cell of the weakest
# drive (_0) is first given the next drive of its function; then each
# driver still over a limit on the extraction grows one step at a time, or
# gives its loads to a buffer when it cannot grow. The changed nets are
# routed again. The stage runs twice (make), each round on the extraction
# of the one before, since the router cannot run after an extraction in
# one session (DRT-1010). Cells of the clock trees and the flops are not
# touched.
#
# ECO_REPAIR_FROM names the database it reads, with reports/FROM_slow.spef
# and reports/FROM_fast.spef; ECO_REPAIR_TO the database that it writes and
# extracts.

source flow/open.tcl
source flow/backend_settings.tcl
set repair_from $::env(ECO_REPAIR_FROM)
set repair_to   $::env(ECO_REPAIR_TO)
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

# Pins over the slew or capacitance limit, as {line name} pairs
proc violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]]
}

# Driver pins over the fanout limit, as {line name} pairs
proc fanout_violators {} {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  return [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]]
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

# Cells that are not sized: the trees' and the flops, the trees' sinks
proc clock_cell {inst_name} {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  return [expr {[tree_cell $inst_name] || [string match *df* $master]}]
}

set resized {}
proc size_up {inst_name} {
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [[sta::sta_to_db_inst $cell] getName]]} {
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

# Global routing follows the edits, so only the changed nets get new guides
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A driver that cannot grow (a flop or the largest of its kind) keeps the
# load with the least setup slack and gives its other loads to a buffer
# beside it. The buffer is made in the database directly, since the
# resizer's own commands stop once replace_cell has run on read parasitics
# (EST-0104, as in the route ECO stage).
proc can_grow {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [clock_cell [[sta::sta_to_db_inst $cell] getName]]} {
    return 0
  }
  foreach size {1 2 4 6 8 12 16} {
    if {$size > $drive && [llength [get_lib_cells -quiet */${base}_$size]]} {
      return 1
    }
  }
  return 0
}

set split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set split 0
proc split_loads {driver} {
  set db_driver [sta::sta_to_db_pin $driver]
  set net [$db_driver getNet]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    lappend loads [list [get_property $pin slack_max] $pin]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set loads [lrange [lsort -real -index 0 $loads] 1 end]
  set name eco_split_$::split
  while {[$::block findInst $name] ne "NULL"} {
    set name ${name}_
  }
  set buffer [odb::dbInst_create $::block $::split_buffer $name]
  set output [odb::dbNet_create $::block ${name}_net]
  foreach load $loads {
    set iterm [sta::sta_to_db_pin [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [[$db_driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr ::split
  return 1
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
# over the limit of 20 (36 at most). The loads with the most setup slack,
# the patch's own first, move to a buffer beside the driver until the
# driver keeps 16.
set fanout_keep 16
set fanout_split 0
foreach {line name} [fanout_violators] {
  set driver [find_pin $name]
  if {![llength $driver]} {
    error "eco_repair: no pin $name"
  }
  set db_driver [sta::sta_to_db_pin $driver]
  set net [$db_driver getNet]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set own [expr {[string match eco_* [file tail [get_full_name [get_cells -of_objects $pin]]]] ? 0 : 1}]
    lappend loads [list $own [expr {-[get_property $pin slack_max]}] $pin]
  }
  set count [llength $loads]
  if {$count <= $fanout_keep} continue
  set moved [lrange [lsort -index 0 -integer [lsort -real -index 1 $loads]] 0 [expr {$count - $fanout_keep}]]
  set cell_name eco_fanout_$fanout_split
  while {[$block findInst $cell_name] ne "NULL"} {
    set cell_name ${cell_name}_
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] $cell_name]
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
  incr split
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
  set buffered 0
  dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    if {[can_grow $cell]} {
      incr sized [size_up [get_full_name $cell]]
    } elseif {![tree_cell [[sta::sta_to_db_inst $cell] getName]]} {
      incr buffered [split_loads $driver]
    }
  }
  puts "eco_repair: pass $pass, [dict size $drivers] drivers of pins over a limit, $sized sized up, $buffered given a buffer"
  if {$sized + $buffered == 0} break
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

# Sized cells are legalized with every other cell locked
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
connect_supplies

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
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: [dict size $resized] cells sized up, $split buffers and $delayed delay cells added, [dict size $touched] changed or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${repair_to}_congestion.rpt

set drc_report $flow_dir/reports/${repair_to}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1]
proc route_markers {path} {
  if {![file exists $path]} {
    error "eco_repair: no report $path"
  }
  set handle [open $path r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
# The antenna repair names its diodes ANTENNA_<n> from 0 in every session
# and crashes on a name that the base's diodes hold already; as in
# eco_route.tcl the base's diodes are named aside before the session's
# first detailed route and the names settled after its last
set aside {}
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {
    dict set aside [$inst getName] $inst
    $inst rename "eco_base_[$inst getName]"
  }
}
detailed_route {*}$route_args
set markers [route_markers $drc_report]
set round 0
while {[check_antennas -report_file $flow_dir/reports/${repair_to}_antennas_$round.rpt] && $round < $antenna_route_rounds} {
  incr round
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set markers [route_markers $drc_report]
}
set antennas [check_antennas -report_file $flow_dir/reports/${repair_to}_antennas.rpt]
puts "eco_repair: $markers markers, $antennas antenna nets after the route and $round antenna rounds"
set added 0
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {
    $inst rename "eco_antenna_${repair_to}_[incr added]"
  }
}
dict for {name inst} $aside {
  $inst rename $name
}
puts "eco_repair: $added diodes added by the antenna rounds"

connect_supplies
check_supplies eco_repair
write_db $flow_dir/$repair_to.odb

# The database is written before extraction, which drops the router's
# patch shapes; the figures after the stage come from its own extraction
source flow/route_extract.tcl
extract_corners $repair_to
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/reports/${repair_to}_$corner.spef
}
report_repair "after the route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
