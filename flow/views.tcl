# ============================================================================
# views.tcl
# Hand-off views of the finished block, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set typ_libs [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $sram_cells {
    lappend typ_libs $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# The kit has one reference set of extraction rules, the nominal one. The
# slow and fast views take its result with the wire capacitance scaled as in
# the sign-off corners, and keep the nominal resistance.
array set corner_libs  [list slow $slow_libs typ $typ_libs fast $fast_libs]
array set corner_scale {slow 1.12 typ 1 fast 0.88}
if {![info exists corner_libs($corner)]} {
    error "unknown view corner $corner"
}

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $final_dir/$design.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set nominal_spef $views_dir/${design}_$corner.nominal.spef
set spef         $views_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $nominal_spef

set source [open $nominal_spef r]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $corner_scale($corner)}] $unit"
        set scaled 1
    }
    puts $target $line
}
close $source
close $target
if {!$scaled} {
    error "no *C_UNIT line in $nominal_spef"
}
file delete $nominal_spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The view's constraints leave out the driving cells, which would otherwise
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
