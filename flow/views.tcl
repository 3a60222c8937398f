# ============================================================================
# views.tcl
# Hand-off views of the finished block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
file mkdir $views_dir

foreach lef $lef_files { read_lef $lef }

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
if {$corner eq "slow"} {
    foreach lib $slow_libs { read_liberty $lib }
} else {
    foreach lib $fast_libs { read_liberty $lib }
}
read_db $final_dir/$design.odb

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The view's constraints leave out the driving cells, which would otherwise
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
