# ============================================================================
# stitch.tcl  Scan chains stitched by placement
# ============================================================================

# The port whose clock reaches a net, through clock gates, buffers and
# inverters; empty where the net comes from logic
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
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

# ----------------------------------------------------------------------------
# Flops by clock, in a serpentine over stripes of the die
# ----------------------------------------------------------------------------
set by_clock {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "stitch: no clock port reaches [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stripe [expr {int($y / ($scan_stripe * [$block getDbUnitsPerMicron]))}]
  set sweep [expr {$stripe % 2 ? -$x : $x}]
  dict lappend by_clock $port [list $stripe $sweep [$inst getName] $inst]
}

set chain_clocks {}
foreach {chain clock} $scan_chains {
  dict lappend chain_clocks $clock $chain
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chain_clocks $clock]} {
    error "stitch: no chain for the flops on $clock"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first, last"]
dict for {clock chains} $chain_clocks {
  if {![dict exists $by_clock $clock]} {
    error "stitch: no scan flops on $clock"
  }
  set flops [lsort -index 1 -integer [lsort -index 2 [dict get $by_clock $clock]]]
  set flops [lsort -index 0 -integer $flops]
  set total [llength $flops]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set end [expr {($total * ($chain - [lindex $chains 0] + 1)) / $count}]
    set members {}
    foreach entry [lrange $flops $start [expr {$end - 1}]] {
      lappend members [lindex $entry 3]
    }
    set start $end
    if {[llength $members] == 0} {
      error "stitch: chain $chain is empty"
    }

    # The scan output must not hang on a synchronizer's first stage, whose
    # only load is its second stage
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [string match $sync_first_stage [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "stitch: chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Scan input, flop to flop, scan output
    set input_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set output_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $input_port connect $net
    }
    set index 0
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [net_of $block [$inst findITerm Q] "scan_${chain}_$index"]
      incr index
    }

    # The scan output was tied low in the RTL; its tie cell goes if nothing
    # else uses it
    set tied [$output_port getNet]
    $output_port disconnect
    $output_port connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "%-6s %-8s %7d  %s, %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
