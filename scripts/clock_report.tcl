# ============================================================================
# clock_report.tcl  Clock insertion, skew and slew by group
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count 3

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb"}]
set corner   $::env(CLOCK_CORNER)
set work_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "build/ownchecks/clock_report"}]
if {![dict exists $view_corners $corner]} {
  error "clock report: unknown corner $corner, expected one of [dict keys $view_corners]"
}
set role [dict get $view_corners $corner]
file mkdir $work_dir

set slew_limit     0.150
set spread_floor   0.5
set spread_percent 3.0
set failures       {}

proc fail {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------

# The SRAM has only its typical view, copied under one name a role by the
# flow's setup stage beside the database
set sram_role [expr {$role eq "fast" ? "fast" : "slow"}]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty [file dirname $database]/views/${sram_master}_$sram_role.lib
read_db $database
set block [ord::get_db_block]

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $rcx_rules $role]
  set spef $work_dir/$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted, $routed_nets routed nets, [file tail [dict get $rcx_rules $role]]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, the database has no routes"
}

# Port delays follow the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A pin's insertion delay is the midpoint of its early and late rising
# arrival, so that the derates of the constraints cancel
set latency {}
set slew {}
set clock_of {}
set instance_of {}
set unclocked {}
set stores {}
set lanes {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set inst [get_full_name [$pin instance]]
  dict set instance_of $name $inst
  dict set clock_of $name [get_name $clocks]
  dict set latency $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict set slew $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[[[$pin instance] cell] name] eq $sram_master} {
    dict set stores $inst 1
    if {[regexp $store_pattern $inst -> lane kind]} {
      dict set lanes $lane 1
    } else {
      fail "store $inst lies in no lane"
    }
  }
}
set lanes [lsort -integer [dict keys $lanes]]

# Registers on paths from the inputs, clocks aside, and to the outputs
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
set port_registers {}
foreach cell $port_cells {
  dict set port_registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every clock has its band and port registers, and the core clock has each
# lane and the stores
set groups {}
foreach lane $lanes {
  dict set groups [list clk "lane $lane"] {}
}
dict set groups {clk stores} {}
foreach clock $clock_ports {
  dict set groups [list $clock band] {}
  dict set groups [list $clock "port registers"] {}
}

dict for {name clock} $clock_of {
  set inst [dict get $instance_of $name]
  if {[dict exists $stores $inst]} {
    dict lappend groups [list $clock stores] $name
    continue
  }
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} $inst -> lane]} {
    dict lappend groups [list $clock "lane $lane"] $name
  } else {
    dict lappend groups [list $clock band] $name
  }
  if {[dict exists $port_registers $inst]} {
    dict lappend groups [list $clock "port registers"] $name
  }
}

proc statistics {pins} {
  set values {}
  foreach pin $pins {
    lappend values [dict get $::latency $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock report: $database at $corner ($role)"
puts "parasitics:   $parasitics"
puts "clock pins:   [dict size $clock_of] clocked, [llength $unclocked] without a clock"
puts ""
puts [format "%-8s %-16s %6s %8s %8s %8s %8s" clock group pins min mean max skew]
dict for {key pins} $groups {
  lassign $key clock group
  if {![llength $pins]} {
    puts [format "%-8s %-16s %6d" $clock $group 0]
    fail "$clock $group has no clock pins"
    continue
  }
  lassign [statistics $pins] low mean high
  puts [format "%-8s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $pins] $low $mean $high [expr {$high - $low}]]
}
if {![dict size $clock_of]} {
  fail "no clock pins found"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins reach no clock, first [lindex $unclocked 0]"
}
if {![llength $lanes]} {
  fail "no lane stores found"
}

# ----------------------------------------------------------------------------
# Port registers against their mean
# ----------------------------------------------------------------------------

# The sign-off's bound for a block with macros: 3% of the period or 0.5 ns
# from the mean, whichever is larger
puts ""
foreach clock $clock_ports {
  set pins [dict get $groups [list $clock "port registers"]]
  if {![llength $pins]} continue
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max($spread_floor, $spread_percent / 100.0 * $period)}]
  lassign [statistics $pins] low mean high
  set ranked {}
  foreach pin $pins {
    lappend ranked [list $pin [dict get $latency $pin] [expr {abs([dict get $latency $pin] - $mean)}]]
  }
  set ranked [lsort -real -decreasing -index 2 $ranked]
  set over 0
  foreach entry $ranked {
    if {[lindex $entry 2] > $bound} {
      incr over
    }
  }
  set worst [lindex $ranked 0 2]
  puts [format "port registers on %s: mean %.3f ns, worst spread %.3f ns (at most %.3f), %d of %d over" \
    $clock $mean $worst $bound $over [llength $pins]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry pin value offset
    puts [format "  %-64s %8.3f %+8.3f" $pin $value [expr {$value - $mean}]]
  }
  if {$over} {
    fail [format "port registers on %s spread %.3f ns from their mean, bound %.3f ns" $clock $worst $bound]
  }
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# The limit binds on register clock pins at the typical corner. The stores'
# clock pins are listed beside them, held only by the SRAM view's own 0.5 ns.
set slews [lsort -real -decreasing -stride 2 -index 1 $slew]
set counts {register 0 store 0}
set over {register 0 store 0}
set worst {register 0.0 store 0.0}
foreach {pin value} $slews {
  set kind [expr {[dict exists $stores [dict get $instance_of $pin]] ? "store" : "register"}]
  dict incr counts $kind
  dict set worst $kind [expr {max([dict get $worst $kind], $value * 1000)}]
  if {$value > $slew_limit} {
    dict incr over $kind
  }
}
puts ""
puts [format "clock-pin slew over %.0f ps%s:" [expr {$slew_limit * 1000}] \
  [expr {$role eq "typical" ? "" : ", a limit at the typical corner only"}]]
foreach kind {register store} {
  puts [format "  %-8s pins %5d of %5d, worst %.0f ps" $kind [dict get $over $kind] [dict get $counts $kind] [dict get $worst $kind]]
}
foreach {pin value} [lrange $slews 0 19] {
  puts [format "  %-64s %6.0f ps" $pin [expr {$value * 1000}]]
}
if {[dict get $counts register] == 0} {
  fail "no register clock pins"
}
if {$role eq "typical" && [dict get $over register]} {
  fail [format "%d register clock pins over %.0f ps at %s, worst %.0f ps" [dict get $over register] \
    [expr {$slew_limit * 1000}] $corner [dict get $worst register]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach text $failures {
  puts "FAIL  $text"
}
if {[llength $failures]} {
  puts "clock report: FAIL at $corner"
  exit 1
}
puts "clock report: PASS at $corner"
