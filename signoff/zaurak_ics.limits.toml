# zaurak_ics.limits.toml : the specification's sign-off limits for zaurak_ics

kind = "block"
kit  = "sky130hd"

# The statement of work estimates about 37,000 cells. This is a ceiling at
# twice that, because synthesis settings alone move the count by half. The
# first synthesis at four lanes gave 64,730 cells, which stays below it.
cells = 74000

# ----------------------------------------------------------------------
# Corners: setup and hold at ss 1.60 V 100 C, hold also at ff
# ----------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

# Core clock, 75 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

# Register port clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# Scan shift, 20 MHz on both clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ----------------------------------------------------------------------
# Port budgets by interface and mode
# ----------------------------------------------------------------------

# Receive samples from the front-end block
[[timing.port]]
name     = ["rx_*"]
modes    = ["func"]
input_ns = [0.0, 5.3]

# Transmit samples to the front-end block
[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

# Register port, 18 ns each way at 40 ns
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan ports: 40% of the cycle each way, in both modes
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Other ports that scan shift times: 40% of the 50 ns shift cycle
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Boundary drive and load, every port and mode, clocks included
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Signals on met1 to met4, power grid on met4 and met5
[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# The command takes one figure per macro master, and the coefficient and
# reference stores share one. Every SRAM therefore counts at the
# coefficient store's 8 mW, above the reference store's 2 mW.
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Throughput: one set of four transmit samples every 256-cycle frame
[[goal]]
figure = "bench_frame_cycles"
max    = 256

# Receive sample to transmit sample, every run of the bench
[[goal]]
figure = "bench_max_latency_cycles"
max    = 270

# Outline fixed at RTL freeze: die 2,718.75 x 1,706.72 um (core 2,698.36 x
# 1,683.68 um), from 45% starting utilization at about 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 4639000
max    = 4641000
