# probe_detour.tcl  guides against pins' span
# Probe used for the trials of runs/eco_clamp_trial.rst, section 13; not
# part of the flow or of any check. Usage: DB=guides.odb NETS=list openroad -exit scripts/probe/probe_detour.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set f [open $::env(NETS) r]; set names [split [string trim [read $f]] "\n"]; close $f
set n 0; set bad 0; set sum_pin 0.0; set sum_guide 0.0; set worst {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach it [$net getITerms] {
    if {[string match *diode* [[[$it getInst] getMaster] getName]]} continue
    set b [[$it getInst] getBBox]
    set cx [expr {([$b xMin]+[$b xMax])/2}]; set cy [expr {([$b yMin]+[$b yMax])/2}]
    set x0 [expr {min($x0,$cx)}]; set x1 [expr {max($x1,$cx)}]; set y0 [expr {min($y0,$cy)}]; set y1 [expr {max($y1,$cy)}]
  }
  foreach bt [$net getBTerms] { continue }
  set pin [expr {(($x1-$x0)+($y1-$y0))/1000.0}]
  set gx0 1e12; set gy0 1e12; set gx1 -1e12; set gy1 -1e12; set k 0
  foreach g [$net getGuides] {
    set b [$g getBox]; incr k
    set gx0 [expr {min($gx0,[$b xMin])}]; set gy0 [expr {min($gy0,[$b yMin])}]
    set gx1 [expr {max($gx1,[$b xMax])}]; set gy1 [expr {max($gy1,[$b yMax])}]
  }
  if {!$k} continue
  set gd [expr {(($gx1-$gx0)+($gy1-$gy0))/1000.0}]
  incr n
  set sum_pin [expr {$sum_pin+$pin}]; set sum_guide [expr {$sum_guide+$gd}]
  if {$gd > 2*$pin + 40} { incr bad; lappend worst [list [expr {$gd-$pin}] $name $pin $gd] }
}
puts [format "detour: %d nets, pin bbox sum %.0f um, guide bbox sum %.0f um, %d nets with guide bbox > 2x+40um" $n $sum_pin $sum_guide $bad]
foreach w [lrange [lsort -real -decreasing -index 0 $worst] 0 9] { puts "  $w" }
