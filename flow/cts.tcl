# ============================================================================
# cts.tcl  Clock trees, timing repair and legalization
# ============================================================================

source flow/open.tcl
source flow/backend_settings.tcl
read_db $flow_dir/3_2_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_padding
repair_clock_inverters
set_max_transition $clock_max_slew -clock_path [all_clocks]

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock gates at their tree roots
# ----------------------------------------------------------------------------

# The tree builder puts each gated tree's root buffer at the centre of its
# registers but leaves the gate where placement put it, beside its enable
# logic. Lane 3's gate stood 190 um from its root, and its sdlclkp_1 drove
# 62 fF of routed wire with a 1.07 ns edge at ss; that edge was the worst
# slew pin and made lane 3's registers 0.63 ns late (runs/r08). Each gate
# further than gate_root_distance from the buffer it drives moves next to
# that buffer, so the long wire is on the gate's input, inside the tree
# that the balance below repairs, and the enable takes the distance.
set gate_root_distance 20.0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[[lindex $loads 0] getMaster] getName]]} {
    error "cts: [$inst getName] drives [llength $loads] loads, not one tree root"
  }
  set root [lindex $loads 0]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / 1000.0}]
  if {$distance > $gate_root_distance} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {max(0, $root_x - $width)}] $root_y
    puts [format "cts: %-50s moved %.1f um to its tree root [$root getName]" [$inst getName] $distance]
  }
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# Port buffering leaves the clock inputs alone, and a kit buf_2 outside
# cannot drive a tree root across the die. Each clock port gets its own
# buffer at the pin once the tree is built, since the tree builder skips a
# net that a clock buffer already drives, and the long wire to the root is
# then repeated.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {[$box xMax] / 1000.0 + 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_clock_nets

# ----------------------------------------------------------------------------
# Local buffers at slow clock pins
# ----------------------------------------------------------------------------

# The tree builder hangs a few registers and most SRAM clock pins straight
# on its upper branches, which run up to a millimetre, so their edges came
# to about 0.35 ns at the typical corner. Each clock pin over the limit gets
# a clock buffer of its own beside it, ahead of the balance below.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin $sram_clock_pins {
      lappend clock_pins [get_pins "[$inst getName]/$pin"]
    }
  }
}
set slow_pins {}
foreach pin $clock_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_sink_slew} {
    lappend slow_pins $pin
  }
}
foreach pin $slow_pins {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $clock_sink_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name clock_local -net_name clock_local
}
puts "cts: [llength $slow_pins] of [llength $clock_pins] clock pins over $clock_sink_slew ns buffered locally"

# ----------------------------------------------------------------------------
# Balance of the gated branches and the SRAMs
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates' branches only coarsely, and
# the stores' clock pins sit on the macro tree beside the gates. Each gate
# and each store pin is therefore delayed by hand until its sinks reach the
# mean latency of all flops at the slow corner.
connect_supplies
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Clock pins of the flops and stores behind a net, through tree buffers
# and up to the clock gates. The tree's dummy loads drive nothing.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {__clk(buf|inv)_} [$master getName]]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[string match *sdlclkp* [$master getName]]} {
          continue
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Mean rising latency of a list of pins at the slow corner, in ns
proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set sum [expr {$sum + [dict get [lindex [dict values $times] 0] slow]}]
  }
  return [expr {$sum / [llength $pins] * 1e9}]
}

set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *sdlclkp* [$master getName]]} {
    set name [$inst getName]
    dict set groups "$name/CLK" [clock_sinks [[$inst findITerm GCLK] getNet]]
  } elseif {[$master getName] eq $sram_master} {
    foreach pin $sram_clock_pins {
      dict set groups "[$inst getName]/$pin" [list "[$inst getName]/$pin"]
    }
  }
}
set flops [lsearch -all -inline -not [clock_sinks [[$block findBTerm clk] getNet]] */clk?]
set target [mean_latency $flops]
puts "cts: mean latency of [llength $flops] flops on clk [format %.3f $target] ns at the slow corner"

# Delay cells ahead of a clock pin until its sinks reach the target
proc delay_to_target {point sinks target} {
  set block [ord::get_db_block]
  set before [mean_latency $sinks]
  set latency $before
  set step 0.0
  set pin $point
  set added 0
  while {$target - $latency > 0.5 * $step + $::balance_tolerance} {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    incr added
    insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set pin "[[$driver getInst] getName]/A"
      }
    }
    set next [mean_latency $sinks]
    set step [expr {$next - $latency}]
    set latency $next
  }
  puts [format "cts: %-60s %5d sinks %6.3f -> %6.3f ns" $point [llength $sinks] $before $latency]
  return $added
}

set inserted 0
dict for {point sinks} $groups {
  incr inserted [delay_to_target $point $sinks $target]
}

# Registers early on the core clock
#
# Nearly every core-clock register lies on a port path, and the sign-off
# holds those within 0.5 ns of their mean at every corner. Registers that
# the tree reaches straight from its upper branches, such as the frame
# sequencer's slot registers, came 0.63 ns early, so each register more
# than early_limit ahead of the mean of all core-clock registers gets its
# own delay cells.
set early_limit 0.25
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set register_mean [mean_latency $registers]
set early {}
foreach pin $registers {
  if {$register_mean - [mean_latency [list $pin]] > $early_limit} {
    lappend early $pin
  }
}
puts "cts: [llength $early] of [llength $registers] core-clock registers more than $early_limit ns ahead of their mean [format %.3f $register_mean] ns"
foreach pin $early {
  incr inserted [delay_to_target $pin [list $pin] [expr {$register_mean - 0.5 * $early_limit}]]
}
puts "cts: $inserted delay cells inserted"

connect_supplies
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Timing repair against the propagated clocks
# ----------------------------------------------------------------------------

# Port budgets follow the mean arrival of the built tree, so the
# constraints are read again now
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_util -verbose
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_max_buffer_percent \
  -max_utilization $repair_max_util -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_padding
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
connect_supplies
check_supplies cts
check_constraints cts

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_stage 4_cts
write_db $flow_dir/4_cts.odb
