# ============================================================================
# boundary.sdc  Port drive, load, derates and slew, every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SRAM's addr and wmask pins carry a 0.04 ns limit that no cell can
# drive. The flow times them against a copy of the view without it, and this
# limit holds those pins and every other net instead.
set_max_transition 0.75 [current_design]

# The scan enable reaches every flop of the die. A fanout limit makes repair
# build it a tree rather than a chain of buffers.
set_max_fanout 20 [current_design]
