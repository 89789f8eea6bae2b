# ============================================================================
# route_eco.tcl  Sizing ECO on extracted parasitics of the route
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/5_2_route.odb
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

# Each corner gets the kit's extraction rules of its own, as at sign-off
proc extract_corners {name} {
  foreach {corner role} {slow slow fast fast} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::rcx_rules $role]
    write_spef $::flow_dir/reports/${name}_$corner.spef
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

extract_corners 5_3_before
report_eco "before the ECO"

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Only cells change size here, so the routes of every other net stay as
# extracted. A cell moves up one drive strength of its own function a step.
proc size_up {inst_name} {
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive] || [string match *clk* $base]
      || [string match *dfxtp* $base] || [string match *dfrtp* $base] || [string match *dlclkp* $base]} {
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

set resized {}

# Drivers of pins over the slew or capacitance limit
foreach pass {1 2} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [utl::teeStringEnd]]
  set drivers {}
  foreach {line name} $violators {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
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

# Setup: on the worst path to each failing endpoint, the stage with the
# largest delay that can grow is sized up, for a few passes. A cell whose
# output has less than eco_hold_margin of hold slack at the fast corner is
# left alone, because sizing it up would break hold on its short paths.
set eco_setup_margin 0.02
set eco_hold_margin  0.05
foreach pass {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack]
  set path_stages {}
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
    lappend path_stages $stages
  }

  # The paths are read in full first: a hold query or a resize rebuilds
  # the search and leaves the path objects dangling
  set sized 0
  set seen {}
  foreach stages $path_stages {
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set pin [get_pins [string map {[ \\[ ] \\]} [lindex $stage 1]]]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      if {[get_property $pin slack_min] < $eco_hold_margin} continue
      if {[size_up $cell]} {
        incr sized
        break
      }
    }
  }
  puts "route_eco: setup pass $pass, [llength $paths] endpoints under $eco_setup_margin ns, $sized cells sized up"
  if {$sized == 0} break
}
puts "route_eco: [dict size $resized] cells sized up"

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------

# Sized cells take their padding first, so few neighbours move. The nets
# of every sized or moved cell lose their wires, and the whole design is
# routed globally again for new guides. An incremental global route here
# turned the detailed wires into non-orthogonal guides (DRT-1010).
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set touched $resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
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
puts "route_eco: [dict size $resized] sized and [expr {[dict size $touched] - [dict size $resized]}] moved cells, [dict size $nets] nets routed again"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/reports/5_3_congestion.rpt -allow_congestion

set drc_report $flow_dir/reports/5_3_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set handle [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $flow_dir/reports/5_3_antennas.rpt]
if {$antennas} {
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set handle [open $drc_report r]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file $flow_dir/reports/5_3_antennas.rpt]
}
puts "route_eco: $markers markers, $antennas antenna nets after the route"

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
extract_corners 5_3_after
report_eco "after the ECO"
connect_supplies
check_supplies route_eco
write_db $flow_dir/5_3_route_eco.odb
