# ============================================================================
# zsc.toml
# Sign-off configuration of the zsc block
# ============================================================================

include = "signoff/zsc.limits.toml"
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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
