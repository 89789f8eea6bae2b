# ============================================================================
# synth.tcl  Yosys synthesis, hierarchy kept, slow corner
# ============================================================================

source flow/settings.tcl
set rtl_files $::env(FLOW_RTL)

# Kit cells and the SRAM as black boxes
yosys read_liberty -lib -overwrite $lib_slow
yosys read_liberty -lib -overwrite [dict get $sram_libs slow]

# Elaboration
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions --keep-hierarchy]
if {[info exists ::env(FLOW_PARAMS)]} {
  foreach {name value} $::env(FLOW_PARAMS) {
    lappend slang_args -G $name=$value
  }
}
yosys read_slang {*}$slang_args {*}$rtl_files
yosys setattr -unset init
yosys hierarchy -check -top $design_name

# Every module keeps its own boundary, so equal registers in different lanes
# are never merged into one flop that serves the whole die
yosys synth -top $design_name -noabc -run :fine
yosys keep_hierarchy
yosys synth -top $design_name -noabc -run fine:
yosys opt -purge

# The carry-save trees are written as full adders, so they map onto the
# kit's adder cells; ABC would spread each over five to nine gates
if {$map_full_adders} {
  yosys extract_fa
  yosys techmap -map $platform_dir/cells_adders_hd.v
  yosys techmap
  yosys opt -fast -purge
}

# Flops named after the registers they hold
yosys splitnets
yosys rename -wire t:*DFF*

# Cell mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $lib_slow {*}$dont_use_args
yosys opt

set constraint_file $flow_dir/synth_abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

yosys abc -script $abc_script -liberty $lib_slow {*}$dont_use_args -constr $constraint_file -D $synth_period_ps
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# Checks and reports
yosys tee -o $flow_dir/reports/synth_check.txt check -assert -mapped
yosys tee -o $flow_dir/reports/synth_stat.txt stat -liberty $lib_slow -liberty [dict get $sram_libs slow]

yosys write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
