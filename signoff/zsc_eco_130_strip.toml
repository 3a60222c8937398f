# ============================================================================
# zsc_eco_130_strip.toml
# Sign-off of release 3.2, strip revision, at 130 MHz
# ============================================================================

include = ["signoff/zsc_130.limits.toml", "signoff/power_sources_strip.toml", "signoff/zsc_common.toml",
           "signoff/zsc_eco_common.toml", "signoff/grade_eco_130.toml", "signoff/eco_except_strip.toml"]
name    = "zsc_eco_130_strip"

[vars]
layout = "build/zsc/strip/release_3.2"

# The equivalence proof compares the patched layout with the synthesis of
# the patched RTL.
[files]
synth = "build/eco/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The strip revision's outline, 2,763.84 x 1,350 um: the base outline less
# a full-height strip of one eighth of its free area (specification,
# section 11.6).
[[goal]]
figure = "die_area_um2"
max    = 3731200
