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

# The strip revision's routed layout meets setup on sign-off's extraction
# and misses only hold. Setup repair in the rounds moved registers away from
# their clock leaves, and legalization around the new cells shifted
# neighbours and rerouted thousands of nets, which lost 0.3 to 0.9 ns on
# sign-off's extraction. So the rounds repair slew, load and hold alone,
# the last stage takes what setup is left, and cells that no repair changed
# stay where they stand.
set repair_setup_in_rounds 0
set lock_unchanged_cells   1
