# ============================================================================
# pdn.tcl
# Rails, TopMetal1 straps and SRAM Metal5 straps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set rail_width     0.44
set strapt_width   2.2
set strapt_pitch   60.0
set strapt_offset  15.0
set strap5_width   2.0
set strap5_pitch   25.2
set strap5_offset  6.3
set sram_grid_halo 2.0

load_stage pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strapt_width -pitch $strapt_pitch \
    -offset $strapt_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4 over the whole cell, so
# Metal5 straps across each macro pick them up and carry them to TopMetal1.
# Metal5 stays free of straps over the cells, where it carries signals east
# to west. The grid keeps a narrow halo so that the TopMetal1 straps still
# reach the last rail below the macro halo.
define_pdn_grid -name sram -macro -cells [join $sram_cells |] -halo $sram_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset $strap5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
