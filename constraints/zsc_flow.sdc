# ============================================================================
# zsc_flow.sdc
# Implementation constraints covering both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] zsc_grade.sdc]

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

# scan_en has no case analysis here, so that the shift paths into the scan
# inputs are timed at the functional periods and get hold repair.
source [file join [file dirname [info script]] zsc_common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en settles well before the first shift or capture edge and the shift
# clock runs at 20 ns, so its tree is not sized for the pixel setup check.
# Its hold check stays.
set_false_path -setup -from [get_ports scan_en]
