# ============================================================================
# zsc.toml
# Sign-off configuration of the zsc base revision
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources.toml", "signoff/zsc_common.toml", "signoff/grade_120.toml"]
name    = "zsc-base"

# The flow's second ECO round has sign-off extract the first round's
# layout, which it names here.
[vars]
layout = "build/zsc/base/final"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"
