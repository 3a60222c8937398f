# ============================================================================
# zsc_eco_130.toml
# Sign-off of release 3.3, base revision, at 130 MHz
# ============================================================================

include = ["signoff/zsc_130.limits.toml", "signoff/power_sources.toml", "signoff/zsc_common.toml",
           "signoff/zsc_eco_common.toml", "signoff/grade_eco_130.toml"]
name    = "zsc_eco_130-base"

[vars]
layout = "build/zsc/base/release_3.3"

# The equivalence proof compares the patched layout with the synthesis of
# the patched RTL.
[files]
synth = "build/eco/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"
