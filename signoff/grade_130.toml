# ============================================================================
# grade_130.toml
# Modes and bench period of the 130 MHz speed grade
# ============================================================================

design = "design_130.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both modes read the grade's pixel period, which also bounds the clock
# crossings in shift mode.
[[mode]]
name = "func"
sdc  = ["constraints/zsc_func.sdc"]
vars = { PIX_PERIOD = "7.69" }

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_shift.sdc"]
vars = { PIX_PERIOD = "7.69" }
