# ============================================================================
# zsc_view.sdc
# Functional constraints for the block's timing views
# ============================================================================

set timing_view 1

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] zsc_grade.sdc]

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] zsc_common.sdc]
