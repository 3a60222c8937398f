# ============================================================================
# grade_eco_130.toml
# Modes and patched design of release 3.3 at 130 MHz
# ============================================================================

# The design description names the patched copy of the RTL, which make
# writes into build/eco/rtl before sign-off reads it.
design = "design_eco_130.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_func.sdc"]
vars = { PIX_PERIOD = "7.69" }

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_shift.sdc"]
vars = { PIX_PERIOD = "7.69" }
