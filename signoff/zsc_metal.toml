# ============================================================================
# zsc_metal.toml
# Sign-off configuration of a metal-only change to the base revision
# ============================================================================

include = ["signoff/zsc.limits.toml", "signoff/power_sources.toml", "signoff/zsc_common.toml", "signoff/grade_130.toml"]
name    = "zsc-base-metal"

[vars]
layout = "build/zsc/base/metal"

[files]
synth = "build/zsc/synth/zsc.v"
def   = "$layout/zsc.def"
gds   = "$layout/zsc.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------

[frozen]
start  = "build/zsc/base/final/zsc.def"
keep   = ["base_layers", "ports", "pin_order", "pins", "outline"]
reason = "A metal-only change rewires spare cells of the signed-off base layout on the metal and via layers alone, so every cell, fill and decap keeps its master and place, and the ports, pin shapes, pin order and outline stay as signed off."
