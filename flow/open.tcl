# ============================================================================
# open.tcl  Views, corners and checks shared by the openroad stages
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Setup repair times the slow corner, hold repair the fast one. The SRAM has
# only its typical view, which serves both.
define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner slow [dict get $sram_libs slow]
read_liberty -corner fast $lib_fast
read_liberty -corner fast [dict get $sram_libs fast]

proc read_netlist {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_verilog $::synth_netlist
  link_design $::design_name
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that names nothing only warns in OpenSTA, so the stage stops
# on any warning that reading the SDC gives.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::flow_sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING STA.*$} $text]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings from $::flow_sdc, first: [lindex $warnings 0]"
  }
  source $::platform_dir/setRC.tcl
}

# Unconstrained endpoints, unclocked registers, inputs without a delay and
# loops all stop the stage
proc check_constraints {stage} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "constraints: check_setup is not clean after $stage"
  }
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# Every legalization keeps a free site on each side of a cell, so that the
# router reaches the pins of the full adders and NAND rows; a tie cell
# abutting some cells would also break npc.2
proc set_padding {} {
  set_placement_padding -global -left $::place_padding -right $::place_padding
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc connect_supplies {} {
  foreach pattern $::power_pins {
    add_global_connection -net $::power_net -inst_pattern {.*} -pin_pattern $pattern -power
  }
  foreach pattern $::ground_pins {
    add_global_connection -net $::ground_net -inst_pattern {.*} -pin_pattern $pattern -ground
  }
  global_connect
}

# Every supply pin of every instance must sit on a supply net
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins unconnected after $stage, first: [lindex $open 0]"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  set path $::flow_dir/reports/$stage.rpt
  utl::redirectFileBegin $path
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
  utl::redirectFileEnd
}

# ----------------------------------------------------------------------------
# Fences and repair cells
# ----------------------------------------------------------------------------

# The fences only steer global placement. Legalizing with them in place
# moved cells 20 um on average and added half again to the wire length,
# against 1.5 um and 3% without, so they are released first.
proc release_fences {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "fences: released $released cells"
}

# The buffers that fan out an input port's net, behind its port buffer
proc port_buffer_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers {}
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
        if {$depth > 0} {
          lappend buffers [$inst getName]
        }
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
    set nets $next
    incr depth
  }
  return $buffers
}

proc set_repair_dont_use {} {
  foreach pattern $::repair_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
