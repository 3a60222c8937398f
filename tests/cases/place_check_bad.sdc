# ============================================================================
# place_check_bad.sdc
# Constraints that the placement check must reject
# ============================================================================

# Only the pixel clock, so that most endpoints are unconstrained
create_clock -name clk_pix -period 8.33 [get_ports clk_pix]

# A port that the block does not have
set_input_delay 1.0 -clock clk_pix [get_ports px_nonexistent]
