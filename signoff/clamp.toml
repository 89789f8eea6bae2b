# ============================================================================
# clamp.toml  Clamped revision, made as an ECO on the routed base
# ============================================================================

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The patched RTL copy that make eco-rtl writes, its bench runs and cases
design = "eco/design.json"
