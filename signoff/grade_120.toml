# ============================================================================
# grade_120.toml
# Modes and bench period of the 120 MHz speed grade
# ============================================================================

design = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both modes read the grade's pixel period, which also bounds the clock
# crossings in shift mode.
[[mode]]
name = "func"
sdc  = ["constraints/zsc_func.sdc"]
vars = { PIX_PERIOD = "8.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_shift.sdc"]
vars = { PIX_PERIOD = "8.33" }
