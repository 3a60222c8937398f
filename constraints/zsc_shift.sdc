# ============================================================================
# zsc_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The grade's period still bounds the clock crossings.
source [file join [file dirname [info script]] zsc_grade.sdc]

create_clock -name clk_pix -period 20.0 [get_ports clk_pix]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds scan_en high for the whole shift, so every flop loads its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] zsc_common.sdc]
