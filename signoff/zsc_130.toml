# ============================================================================
# zsc_130.toml
# Sign-off configuration of the base revision at 130 MHz
# ============================================================================

include = ["signoff/zsc_130.limits.toml", "signoff/power_sources.toml", "signoff/zsc_common.toml",
           "signoff/grade_130.toml"]
name    = "zsc_130-base"

# The flow's ECO rounds have sign-off extract an earlier round's layout,
# which they name here.
[vars]
layout = "build/zsc/base/final"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"
