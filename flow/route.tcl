# ============================================================================
# route.tcl
# Global and detailed route, antennas, fill
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners cts
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

file mkdir $report_dir $build_dir/route
set report [open $report_dir/route.txt w]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
source $build_dir/groute/layer_adjust.tcl
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}

file delete -force $report_dir/route_congestion.rpt
global_route -allow_congestion -verbose \
    -guide_file $build_dir/route/$design.guide \
    -congestion_report_file $report_dir/route_congestion.rpt

set congestion_markers 0
if {[file exists $report_dir/route_congestion.rpt]} {
    set markers [open $report_dir/route_congestion.rpt]
    set congestion_markers [regexp -all {violation type} [read $markers]]
    close $markers
}
puts $report [format "%-26s %8d" "congestion markers" $congestion_markers]

estimate_parasitics -global_routing
report_corner_timing $report "global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_cell
puts $report [format "%-26s %8d" "antennas, global route" [check_antennas]]

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------

# The static drop of the placed grid steers the decap cells, which are then
# fixed so that later legalization leaves them where the router saw them.
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

set decap_count 0
set decap_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $decap_cells [[$inst getMaster] getName]]
    if {$index < 0} { continue }
    $inst setPlacementStatus FIRM
    incr decap_count
    set decap_total [expr {$decap_total + [lindex $decap_cells [expr {$index + 1}]]}]
}
puts $report [format "%-26s %8d cells %8.1f pF" "decap" $decap_count $decap_total]

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $report_dir/route_drc.rpt -verbose 1

set drc [open $report_dir/route_drc.rpt]
set router_markers [regexp -all {violation type} [read $drc]]
close $drc
puts $report [format "%-26s %8d" "router violations" $router_markers]
puts $report [format "%-26s %8d" "antennas, detailed route" [check_antennas -report_file $report_dir/route_antenna.rpt]]

save_stage route

# ----------------------------------------------------------------------------
# Wires and timing
# ----------------------------------------------------------------------------

report_wire_length -net [get_nets *] -detailed_route -verbose -file $build_dir/route/wires.txt
set wire_length 0.0
set vias 0
set wires [open $build_dir/route/wires.txt]
gets $wires
while {[gets $wires line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set wire_length [expr {$wire_length + [lindex $fields 2]}]
    incr vias [lindex $fields 4]
}
close $wires
puts $report [format "%-26s %8.0f um" "wire length, signal nets" $wire_length]
puts $report [format "%-26s %8d" "vias, signal nets" $vias]

# The SPEF carries the extraction to the ECO, whose database must keep the
# router's patches.
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/route/$design.spef
report_corner_timing $report "detailed route"
close $report
report_wire_length -summary -detailed_route >> $report_dir/route.txt
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/route_paths.txt
