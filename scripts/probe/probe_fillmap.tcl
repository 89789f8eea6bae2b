# probe_fillmap.tcl  cell fill per 20 um square in a window
# Probe used for the trials of runs/eco_clamp_trial.rst, section 13; not
# part of the flow or of any check. Usage: DB=db.odb WIN='x0 y0 x1 y1' openroad -exit scripts/probe/probe_fillmap.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set bin 20000
lassign $::env(WIN) x0 y0 x1 y1
set x0 [expr {int($x0*1000)}]; set y0 [expr {int($y0*1000)}]; set x1 [expr {int($x1*1000)}]; set y1 [expr {int($y1*1000)}]
array set a {}; array set e {}; array set p {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *fill* [$m getName]] || [string match *tap* [$m getName]] || [string match *decap* [$m getName]]} continue
  set b [$inst getBBox]
  set cx [$b xMin]; set cy [$b yMin]
  if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
  set k [expr {($cx-$x0)/$bin}],[expr {($cy-$y0)/$bin}]
  set ar [expr {double([$m getWidth])*[$m getHeight]/1e6}]
  if {![info exists a($k)]} {set a($k) 0; set e($k) 0; set p($k) 0}
  set a($k) [expr {$a($k)+$ar}]
  if {[string match *eco* [$inst getName]]} { set e($k) [expr {$e($k)+$ar}] }
  incr p($k) [llength [$inst getITerms]]
}
set binum [expr {$bin/1000.0}]
for {set j [expr {($y1-$y0)/$bin-1}]} {$j >= 0} {incr j -1} {
  set line [format "%6.0f " [expr {($y0+$j*$bin)/1000.0}]]
  for {set i 0} {$i < ($x1-$x0)/$bin} {incr i} {
    set k $i,$j
    if {[info exists a($k)]} { append line [format " %3.0f/%2.0f" [expr {100*$a($k)/($binum*$binum)}] [expr {100*$e($k)/($binum*$binum)}]] } else { append line "   -/- " }
  }
  puts $line
}
