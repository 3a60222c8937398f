# ============================================================================
# grade_eco_120.toml
# Modes and patched design of release 3.3 at 120 MHz
# ============================================================================

# The design description names the patched copy of the RTL, which make
# writes into build/eco/rtl before sign-off reads it.
design = "design_eco.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_func.sdc"]
vars = { PIX_PERIOD = "8.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_shift.sdc"]
vars = { PIX_PERIOD = "8.33" }
