# ============================================================================
# zsc.toml
# Sign-off configuration of the zsc block
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources.toml"]
name    = "zsc-$variant"
design  = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "build/zsc/$variant/final/zsc.def"
gds   = "build/zsc/$variant/final/zsc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Reset release is timed as an input of its own clock, with the budget of
# that clock's data inputs.
[[timing.port]]
name     = "rst_pix_n"
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "rst_ahb_n"
input_ns = [0.0, 10.0]

# In shift mode every functional port keeps its functional budget, so that
# no path goes unconstrained while the chains shift.
[[timing.port]]
name      = "px_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ln_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "trim_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# In func mode the scan ports keep their shift budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
