# ============================================================================
# zsc_eco_strip.toml
# Sign-off of release 3.3, strip revision, at 120 MHz
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources_strip.toml", "signoff/zsc_common.toml",
           "signoff/zsc_eco_common.toml", "signoff/grade_eco_120.toml"]
name    = "zsc_eco_strip"

[vars]
layout = "build/zsc/strip/release_3.3"

# The equivalence proof compares the layout with the synthesis of the
# patched RTL.
[files]
synth = "build/eco/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"

# The strip revision is made from the base revision's release 3.3 layout.
[frozen]
start  = "build/zsc/base/release_3.3/zsc.def"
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
