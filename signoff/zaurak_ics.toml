# ============================================================================
# zaurak_ics.toml  Sign-off configuration of zaurak_ics
# ============================================================================

include = ["signoff/zaurak_ics.limits.toml", "signoff/$revision.toml"]
name    = "zaurak_ics-$revision"

[vars]
revision = "base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The flow's copy of the LEF gives every input pin a gate area, so that
# antenna repair protects the nets that end on a store
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these inputs to 0.04 ns of slew, which no kit cell can drive; the SDC's max transition holds them instead"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in mux-D scan flops after floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port/req_held"]
reason = "register port request level, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_registers/core_ack"]
reason = "register port acknowledge level, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port/core_we", "u_register_port/core_addr", "u_register_port/core_wdata"]
reason = "held request fields, stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_control_registers/core_rdata"]
reason = "read data register, loaded with the acknowledge and held until the request falls"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "both resets are held inactive by case analysis while the chains shift"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's grid abuts on the met5 straps at the west and east edges, so
# the drop is fed only at their ends. The points are printed by
# scripts/power_sources.tcl from the power grid's database. The drop is
# judged at the slow corner, where the specification states its targets.
[power]
corner = "ss_100C_1v60"
sources.VGND = [
  ["met5", 1.000, 24.480],
  ["met5", 2717.750, 24.480],
  ["met5", 1.000, 51.680],
  ["met5", 2717.750, 51.680],
  ["met5", 1.000, 78.880],
  ["met5", 2717.750, 78.880],
  ["met5", 1.000, 106.080],
  ["met5", 2717.750, 106.080],
  ["met5", 1.000, 133.280],
  ["met5", 2717.750, 133.280],
  ["met5", 1.000, 160.480],
  ["met5", 2717.750, 160.480],
  ["met5", 1.000, 187.680],
  ["met5", 2717.750, 187.680],
  ["met5", 1.000, 214.880],
  ["met5", 2717.750, 214.880],
  ["met5", 1.000, 242.080],
  ["met5", 2717.750, 242.080],
  ["met5", 1.000, 269.280],
  ["met5", 2717.750, 269.280],
  ["met5", 1.000, 296.480],
  ["met5", 2717.750, 296.480],
  ["met5", 1.000, 323.680],
  ["met5", 2717.750, 323.680],
  ["met5", 1.000, 350.880],
  ["met5", 2717.750, 350.880],
  ["met5", 1.000, 378.080],
  ["met5", 2717.750, 378.080],
  ["met5", 1.000, 405.280],
  ["met5", 2717.750, 405.280],
  ["met5", 1.000, 432.480],
  ["met5", 2717.750, 432.480],
  ["met5", 1.000, 459.680],
  ["met5", 2717.750, 459.680],
  ["met5", 1.000, 486.880],
  ["met5", 2717.750, 486.880],
  ["met5", 1.000, 514.080],
  ["met5", 2717.750, 514.080],
  ["met5", 1.000, 541.280],
  ["met5", 2717.750, 541.280],
  ["met5", 1.000, 568.480],
  ["met5", 2717.750, 568.480],
  ["met5", 1.000, 595.680],
  ["met5", 2717.750, 595.680],
  ["met5", 1.000, 622.880],
  ["met5", 2717.750, 622.880],
  ["met5", 1.000, 650.080],
  ["met5", 2717.750, 650.080],
  ["met5", 1.000, 677.280],
  ["met5", 2717.750, 677.280],
  ["met5", 1.000, 704.480],
  ["met5", 2717.750, 704.480],
  ["met5", 1.000, 731.680],
  ["met5", 2717.750, 731.680],
  ["met5", 1.000, 758.880],
  ["met5", 2717.750, 758.880],
  ["met5", 1.000, 786.080],
  ["met5", 2717.750, 786.080],
  ["met5", 1.000, 813.280],
  ["met5", 2717.750, 813.280],
  ["met5", 1.000, 840.480],
  ["met5", 2717.750, 840.480],
  ["met5", 1.000, 867.680],
  ["met5", 2717.750, 867.680],
  ["met5", 1.000, 894.880],
  ["met5", 2717.750, 894.880],
  ["met5", 1.000, 922.080],
  ["met5", 2717.750, 922.080],
  ["met5", 1.000, 949.280],
  ["met5", 2717.750, 949.280],
  ["met5", 1.000, 976.480],
  ["met5", 2717.750, 976.480],
  ["met5", 1.000, 1003.680],
  ["met5", 2717.750, 1003.680],
  ["met5", 1.000, 1030.880],
  ["met5", 2717.750, 1030.880],
  ["met5", 1.000, 1058.080],
  ["met5", 2717.750, 1058.080],
  ["met5", 1.000, 1085.280],
  ["met5", 2717.750, 1085.280],
  ["met5", 1.000, 1112.480],
  ["met5", 2717.750, 1112.480],
  ["met5", 1.000, 1139.680],
  ["met5", 2717.750, 1139.680],
  ["met5", 1.000, 1166.880],
  ["met5", 2717.750, 1166.880],
  ["met5", 1.000, 1194.080],
  ["met5", 2717.750, 1194.080],
  ["met5", 1.000, 1221.280],
  ["met5", 2717.750, 1221.280],
  ["met5", 1.000, 1248.480],
  ["met5", 2717.750, 1248.480],
  ["met5", 1.000, 1275.680],
  ["met5", 2717.750, 1275.680],
  ["met5", 1.000, 1302.880],
  ["met5", 2717.750, 1302.880],
  ["met5", 1.000, 1330.080],
  ["met5", 2717.750, 1330.080],
  ["met5", 1.000, 1357.280],
  ["met5", 2717.750, 1357.280],
  ["met5", 1.000, 1384.480],
  ["met5", 2717.750, 1384.480],
  ["met5", 1.000, 1411.680],
  ["met5", 2717.750, 1411.680],
  ["met5", 1.000, 1438.880],
  ["met5", 2717.750, 1438.880],
  ["met5", 1.000, 1466.080],
  ["met5", 2717.750, 1466.080],
  ["met5", 1.000, 1493.280],
  ["met5", 2717.750, 1493.280],
  ["met5", 1.000, 1520.480],
  ["met5", 2717.750, 1520.480],
  ["met5", 1.000, 1547.680],
  ["met5", 2717.750, 1547.680],
  ["met5", 1.000, 1574.880],
  ["met5", 2717.750, 1574.880],
  ["met5", 1.000, 1602.080],
  ["met5", 2717.750, 1602.080],
  ["met5", 1.000, 1629.280],
  ["met5", 2717.750, 1629.280],
  ["met5", 1.000, 1656.480],
  ["met5", 2717.750, 1656.480],
  ["met5", 1.000, 1683.680],
  ["met5", 2717.750, 1683.680],
]
sources.VPWR = [
  ["met5", 1.000, 38.080],
  ["met5", 2717.750, 38.080],
  ["met5", 1.000, 65.280],
  ["met5", 2717.750, 65.280],
  ["met5", 1.000, 92.480],
  ["met5", 2717.750, 92.480],
  ["met5", 1.000, 119.680],
  ["met5", 2717.750, 119.680],
  ["met5", 1.000, 146.880],
  ["met5", 2717.750, 146.880],
  ["met5", 1.000, 174.080],
  ["met5", 2717.750, 174.080],
  ["met5", 1.000, 201.280],
  ["met5", 2717.750, 201.280],
  ["met5", 1.000, 228.480],
  ["met5", 2717.750, 228.480],
  ["met5", 1.000, 255.680],
  ["met5", 2717.750, 255.680],
  ["met5", 1.000, 282.880],
  ["met5", 2717.750, 282.880],
  ["met5", 1.000, 310.080],
  ["met5", 2717.750, 310.080],
  ["met5", 1.000, 337.280],
  ["met5", 2717.750, 337.280],
  ["met5", 1.000, 364.480],
  ["met5", 2717.750, 364.480],
  ["met5", 1.000, 391.680],
  ["met5", 2717.750, 391.680],
  ["met5", 1.000, 418.880],
  ["met5", 2717.750, 418.880],
  ["met5", 1.000, 446.080],
  ["met5", 2717.750, 446.080],
  ["met5", 1.000, 473.280],
  ["met5", 2717.750, 473.280],
  ["met5", 1.000, 500.480],
  ["met5", 2717.750, 500.480],
  ["met5", 1.000, 527.680],
  ["met5", 2717.750, 527.680],
  ["met5", 1.000, 554.880],
  ["met5", 2717.750, 554.880],
  ["met5", 1.000, 582.080],
  ["met5", 2717.750, 582.080],
  ["met5", 1.000, 609.280],
  ["met5", 2717.750, 609.280],
  ["met5", 1.000, 636.480],
  ["met5", 2717.750, 636.480],
  ["met5", 1.000, 663.680],
  ["met5", 2717.750, 663.680],
  ["met5", 1.000, 690.880],
  ["met5", 2717.750, 690.880],
  ["met5", 1.000, 718.080],
  ["met5", 2717.750, 718.080],
  ["met5", 1.000, 745.280],
  ["met5", 2717.750, 745.280],
  ["met5", 1.000, 772.480],
  ["met5", 2717.750, 772.480],
  ["met5", 1.000, 799.680],
  ["met5", 2717.750, 799.680],
  ["met5", 1.000, 826.880],
  ["met5", 2717.750, 826.880],
  ["met5", 1.000, 854.080],
  ["met5", 2717.750, 854.080],
  ["met5", 1.000, 881.280],
  ["met5", 2717.750, 881.280],
  ["met5", 1.000, 908.480],
  ["met5", 2717.750, 908.480],
  ["met5", 1.000, 935.680],
  ["met5", 2717.750, 935.680],
  ["met5", 1.000, 962.880],
  ["met5", 2717.750, 962.880],
  ["met5", 1.000, 990.080],
  ["met5", 2717.750, 990.080],
  ["met5", 1.000, 1017.280],
  ["met5", 2717.750, 1017.280],
  ["met5", 1.000, 1044.480],
  ["met5", 2717.750, 1044.480],
  ["met5", 1.000, 1071.680],
  ["met5", 2717.750, 1071.680],
  ["met5", 1.000, 1098.880],
  ["met5", 2717.750, 1098.880],
  ["met5", 1.000, 1126.080],
  ["met5", 2717.750, 1126.080],
  ["met5", 1.000, 1153.280],
  ["met5", 2717.750, 1153.280],
  ["met5", 1.000, 1180.480],
  ["met5", 2717.750, 1180.480],
  ["met5", 1.000, 1207.680],
  ["met5", 2717.750, 1207.680],
  ["met5", 1.000, 1234.880],
  ["met5", 2717.750, 1234.880],
  ["met5", 1.000, 1262.080],
  ["met5", 2717.750, 1262.080],
  ["met5", 1.000, 1289.280],
  ["met5", 2717.750, 1289.280],
  ["met5", 1.000, 1316.480],
  ["met5", 2717.750, 1316.480],
  ["met5", 1.000, 1343.680],
  ["met5", 2717.750, 1343.680],
  ["met5", 1.000, 1370.880],
  ["met5", 2717.750, 1370.880],
  ["met5", 1.000, 1398.080],
  ["met5", 2717.750, 1398.080],
  ["met5", 1.000, 1425.280],
  ["met5", 2717.750, 1425.280],
  ["met5", 1.000, 1452.480],
  ["met5", 2717.750, 1452.480],
  ["met5", 1.000, 1479.680],
  ["met5", 2717.750, 1479.680],
  ["met5", 1.000, 1506.880],
  ["met5", 2717.750, 1506.880],
  ["met5", 1.000, 1534.080],
  ["met5", 2717.750, 1534.080],
  ["met5", 1.000, 1561.280],
  ["met5", 2717.750, 1561.280],
  ["met5", 1.000, 1588.480],
  ["met5", 2717.750, 1588.480],
  ["met5", 1.000, 1615.680],
  ["met5", 2717.750, 1615.680],
  ["met5", 1.000, 1642.880],
  ["met5", 2717.750, 1642.880],
  ["met5", 1.000, 1670.080],
  ["met5", 2717.750, 1670.080],
]
