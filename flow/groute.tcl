# ============================================================================
# groute.tcl
# Global route, congestion and slow-corner timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set layer_adjust {Metal2 0.20 Metal3 0.05 Metal4 0.05 Metal5 0.05}

load_stage stitch
load_timing

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $build_dir/groute
set layers_file [open $build_dir/groute/layer_adjust.tcl w]
puts $layers_file [list set layer_adjust $layer_adjust]
close $layers_file

file mkdir $report_dir
file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -verbose \
    -guide_file $build_dir/groute/$design.guide \
    -congestion_report_file $report_dir/congestion.rpt

# The router writes a congestion report only while overflow remains, with
# one marker for each crowded gcell.
set congestion_markers 0
if {[file exists $report_dir/congestion.rpt]} {
    set markers [open $report_dir/congestion.rpt]
    set congestion_markers [regexp -all {violation type} [read $markers]]
    close $markers
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report [open $report_dir/groute.txt w]
puts $report [format "%-24s %8d" "congestion markers" $congestion_markers]
puts $report [format "%-24s %8.3f ns" "wns, slow corner" [sta::worst_slack -max]]
puts $report [format "%-24s %8.3f ns" "tns, slow corner" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_drv.txt

save_stage groute
