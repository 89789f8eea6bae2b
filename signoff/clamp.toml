# ============================================================================
# clamp.toml  Clamped revision, made as an ECO on the routed base
# ============================================================================

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The patched RTL copy that make eco-rtl writes, its bench runs and cases
design = "eco/design.json"

# ----------------------------------------------------------------------------
# Layout of the ECO
# ----------------------------------------------------------------------------

# The ECO writes its layout to a folder laid out like the base's flow folder,
# and starts from the base's routed database. A trial on another base names
# both with -D.
[vars]
eco_flow = "build/eco/flow"
eco_base = "build/flow"

[files]
synth = "$eco_flow/1_synth.v"
odb   = "$eco_flow/6_final.odb"
gds   = "$eco_flow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# Cells may be added, removed, resized and placed anew, so placement and the
# netlist are not held. The ports, their pins, order and the outline stay,
# and the clock tree stays but for the 18 new flops that join existing
# leaves. met5 carries only the grid. scripts/check_eco_frozen.tcl covers
# the stores, the grid's met4 wiring and the new flops' leaves and chains.
[frozen]
start  = "$eco_base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5"]
except = ["u_control_registers/clamp*", "u_error_unit/clamp_error*"]
reason = "the CLAMP register and E's copy of it are new flops, each clocked from an existing leaf of the configuration gate or the error unit's gate"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The ECO keeps the grid and its feed points, so the drop is judged with
# the [power] table that both revisions share in zaurak_ics.toml

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# At most 400 cells added or moved on the routed base; resized and removed
# cells are recorded beside it
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 400

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"
