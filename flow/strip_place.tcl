# ============================================================================
# strip_place.tcl
# Placement of the signed-off netlist in the reduced outline
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set place_density 0.70

load_stage pdn
load_timing
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set places [open $build_dir/pins/places.txt]
while {[gets $places line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $places

file mkdir $report_dir
set report [open $report_dir/place.txt w]

# ----------------------------------------------------------------------------
# Placement from the base revision's places
# ----------------------------------------------------------------------------

# The netlist keeps its scan chains and their order. Placement goes on from
# the base revision's places, so that only the packer's cells move far.
global_placement -incremental -routability_driven -density $place_density
build_reset_trees

estimate_parasitics -placement
puts $report [format "%-22s wns %8.3f ns  tns %10.3f ns" "incremental, slow" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts $report [format "%-22s wns %8.3f ns  tns %10.3f ns" "placed, slow corner" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt

# The clock tree, groute and later stages read the placed layout under the
# stage name that the scan stitching gives it in the base revision.
save_stage stitch
