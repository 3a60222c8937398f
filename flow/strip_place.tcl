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
# the base revision's places.
global_placement -incremental -routability_driven -density $place_density

build_reset_trees

estimate_parasitics -placement
puts $report [format "%-22s wns %8.3f ns  tns %10.3f ns" "incremental, slow" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

hold_spare_flops
repair_design
repair_timing -setup
release_spare_flops

detailed_placement

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# The registers move far in the smaller outline, so the base revision's
# clusters are sited again by the same cover on the legalized places, each
# cluster whole and with the same cells (section 10.7 of the
# specification). The design's cells are then legalized around them.
file mkdir $build_dir/spares
write_def $build_dir/spares/placed.def

set mix [read_spare_mix]
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
set dense_clusters {}
set gate_clusters {}
foreach cluster [lsort [dict keys $clusters]] {
    if {[$block findInst ${spare_prefix}${cluster}_flop1] ne "NULL"} {
        lappend dense_clusters $cluster
    } else {
        lappend gate_clusters $cluster
    }
}
exec python3 scripts/spares.py sites $build_dir/spares/placed.def -o $build_dir/spares/clusters.txt \
    --clusters [dict size $clusters] --dense-clusters [llength $dense_clusters]

set sites [open $build_dir/spares/clusters.txt]
while {[gets $sites line] >= 0} {
    lassign $line site x y kind
    if {$kind eq "dense"} {
        set dense_clusters [lassign $dense_clusters cluster]
    } else {
        set gate_clusters [lassign $gate_clusters cluster]
    }

    # cells in the order of the mix, tie cells last
    set members {}
    foreach {name master cell_kind} $mix {
        set inst [$block findInst ${spare_prefix}${cluster}_$name]
        if {$inst ne "NULL"} { lappend members $inst }
    }
    foreach inst [lsort -dictionary [lmap inst [dict get $clusters $cluster] {$inst getName}]] {
        if {[string match *_tie* $inst]} { lappend members [$block findInst $inst] }
    }
    if {[llength $members] != [llength [dict get $clusters $cluster]]} {
        error "cluster $cluster has cells outside the mix"
    }
    place_spare_cluster $members $x $y
}
close $sites

detailed_placement

# Legalizing around the sited clusters moves cells after their repair, and
# at 7.69 ns a moved cell left driving a long wire was 1.6 ns short, so
# repair runs again on the legal places.
hold_spare_flops
repair_design
repair_timing -setup
release_spare_flops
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
