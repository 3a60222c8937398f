# ============================================================================
# eco_repair.tcl
# Routed-timing repair hook of the release 3.2 ECO stage
# ============================================================================

# Sourced by flow/eco_logic.tcl after its repair rounds, on the routed and
# extracted change. Those rounds stop where further sizing no longer pays
# for its area (RSZ-9933), with many new gates still at their smallest
# sizes. This repair routes and extracts each round again, takes back a
# round that loses total slack, hold or limits, and may also move the
# clocks of late registers where a narrow miss is left. Where a row has no
# room for its buffers it takes out decap cells.

# The repair expects a filled layout. On the unfilled change its first
# round stopped on a gap that it could not fill (DPL-0002) and was taken
# back, so fill is laid first.
filler_placement $fill_cells

set_effort high
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -all_gains \
    -extract_args [list -ext_model_file $rcx_rules]
