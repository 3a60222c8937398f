# ============================================================================
# zsc.toml
# Sign-off configuration of the zsc base revision
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources.toml", "signoff/zsc_common.toml"]
name    = "zsc-base"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "build/zsc/base/final/zsc.def"
gds   = "build/zsc/base/final/zsc.gds"
