# ============================================================================
# zsc_strip.toml
# Sign-off configuration of the zsc strip revision
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources_strip.toml", "signoff/zsc_common.toml", "signoff/grade_120.toml"]
name    = "zsc_strip"

# The flow's second ECO round has sign-off extract the first round's
# layout, which it names here.
[vars]
layout = "build/zsc/strip/final"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"

# ----------------------------------------------------------------------------
# Start of the revision
# ----------------------------------------------------------------------------

[frozen]
start  = "build/zsc/base/final/zsc.def"
keep   = ["logic", "ports", "pin_order"]
reason = "The strip revision starts from the signed-off base layout. Cells may be resized, buffered or moved, and the lane pins follow the new east edge, but the logic, the ports and the order of the pins on each edge stay as signed off."

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The strip revision's outline, 2,763.84 x 1,350 um: the base outline less
# a full-height strip of one eighth of its free area (specification,
# section 11.6).
[[goal]]
figure = "die_area_um2"
max    = 3731200
