# probe_slew_drivers.tcl  drivers of the pins over the slew or capacitance
# limit on an extracted ECO route, with what each driver could do
# Probe for runs/eco_clamp_trial.rst, section 16; not part of the flow or of
# any check. Usage, from the checkout:
#   FLOW_DIR=DIR ECO_THREADS=4 PROBE_DB=NAME openroad -exit scripts/probe/probe_slew_drivers.tcl
# reads DIR/NAME.odb with DIR/reports/NAME_slow.spef and NAME_fast.spef
source flow/open.tcl
source flow/backend_settings.tcl
set name $::env(PROBE_DB)
read_db $flow_dir/$name.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/reports/${name}_$corner.spef
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::teeStringEnd]
set drivers {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $text] {
  if {[string match *u_macro* $pin_name]} continue
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_part pin_part
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_part]/$pin_part"]
  if {![llength $pin]} { puts "probe: no pin $pin_name"; continue }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict lappend drivers [get_full_name $driver] $pin_name
  }
}
foreach driver_name [dict keys $drivers] {
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set db_pin [sta::sta_to_db_pin $driver]
  set net [$db_pin getNet]
  set loads 0
  set diodes 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set m [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {} elseif {[string match *diode* [$m getName]]} { incr diodes } else { incr loads }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set slew [get_property $driver slew_max]
  puts [format "probe: %-50s %-32s slew %.3f loads %2d diodes %2d hpwl %7.1f  pins %d slack %.3f" \
    $driver_name [get_property $cell ref_name] $slew $loads $diodes $hpwl \
    [llength [dict get $drivers $driver_name]] [get_property $driver slack_max]]
}
puts "probe: [dict size $drivers] drivers"
