# ============================================================================
# zsc_strip_metal.toml
# Sign-off configuration of a metal-only change to the strip revision
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources_strip.toml", "signoff/zsc_common.toml", "signoff/grade_130.toml"]
name    = "zsc_strip-metal"

[vars]
layout = "build/zsc/strip/metal"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------

[frozen]
start  = "build/zsc/strip/final/zsc.def"
keep   = ["base_layers", "ports", "pin_order", "pins", "outline"]
reason = "A metal-only change rewires spare cells of the signed-off strip layout on the metal and via layers alone, so every cell, fill and decap keeps its master and place, and the ports, pin shapes, pin order and outline stay as signed off."

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The strip revision's outline, 2,763.84 x 1,350 um: the base outline less
# a full-height strip of one eighth of its free area (specification,
# section 11.6).
[[goal]]
figure = "die_area_um2"
max    = 3731200
