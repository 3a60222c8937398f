# ============================================================================
# zsc_func.sdc
# Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] zsc_grade.sdc]

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The chip holds scan_en low in operation, so every flop loads its data input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] zsc_common.sdc]
