# ============================================================================
# pictures.tcl
# Placed layout and routing congestion pictures
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files { read_lef $lef }
read_def $build_dir/groute/$design.def

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/${design}_placed.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The heat map needs routing data in this session, so the placement is
# routed again here with the same layers and adjustments. Its repair rounds
# are cut short, which took 19 minutes in full, so the map shows somewhat
# more crowding than the global route stage, whose overflow is of record.
source $build_dir/groute/layer_adjust.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 5

gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 \
    -display_option {Heat\ Maps/Routing\ Congestion true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/${design}_congestion.png
