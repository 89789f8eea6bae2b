# ============================================================================
# setup.tcl  Run-time copies of the SRAM views
# ============================================================================

source flow/settings.tcl
file mkdir $views_dir $flow_dir/reports $flow_dir/logs

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Liberty without the 0.04 ns input slew limit on addr and wmask, which no
# cell can meet and which stops repair_design at the slow corner. The SDC
# holds these pins to its own max transition instead.
set text [read_file $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib]
set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $text {} text]
if {$count == 0} {
  error "setup: no 0.04 ns max_transition found in the SRAM Liberty"
}
puts "setup: removed $count pin slew limits from the SRAM Liberty"

# One copy for each corner, under its own library name, since OpenSTA keeps
# a single library of a name
foreach corner {slow fast} {
  if {![regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" named]} {
    error "setup: no library name in the SRAM Liberty"
  }
  write_file [dict get $sram_libs $corner] $named
}

# LEF with a gate area on every input pin, so that antenna repair sees the
# nets that end on the macro
set text [read_file $sram_dir/lef/$sram_master.lef]
set count [regsub -all {(\n\s*PIN \S+\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
if {$count == 0} {
  error "setup: no input pins found in the SRAM LEF"
}
write_file $sram_lef $text
puts "setup: gate area added to $count SRAM input pins"
