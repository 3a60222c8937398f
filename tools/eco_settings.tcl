# ============================================================================
# eco_settings.tcl
# Repair settings of the release 3.2 ECO stages
# ============================================================================

# Sourced by flow/eco_logic.tcl before its repair rounds and by the timing
# rounds of flow/eco.tcl after their constraints. The change adds some 3,000
# cells to about 47,000, so repair may spend area on the period more freely
# than the flow's own repair does. Setup repair goes on closing the ends
# within reach where the worst one stays missed (RSZ-9933 ended the first
# rounds on one entry path with the word ring's paths still open).
set_opt_config -area_per_period 20 -close_reachable 1
