# ============================================================================
# eco.tcl
# Timing ECO round on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The first round repairs the routed layout on the flow's own extraction.
# The second repairs the first round's layout on sign-off's extraction of
# it, one file a corner, whose slow corner reads about 12% more wire
# capacitance than the flow's. The third repairs only slew and load, on
# sign-off's extraction of the second round's layout: a hold buffer that
# the second round adds has no parasitics in that round, and one of them
# drove a macro pin 460 um away too slowly (run 012).
set round $::env(ECO_ROUND)
set stage [dict get {1 eco 2 eco_signoff 3 eco_final} $round]
set start [dict get {1 route 2 eco 3 eco_signoff} $round]

# A functional change runs the same rounds under stage names of its own.
if {[info exists ::env(ECO_STAGE_NAME)]} {
    set stage $::env(ECO_STAGE_NAME)
    set start $::env(ECO_START_NAME)
}

load_stage_corners $start
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SETTINGS_HOOK)]} { source $::env(ECO_SETTINGS_HOOK) }

# A build's settings may leave setup to the last stage and keep unchanged
# cells where they stand (see the repair below).
if {![info exists repair_setup_in_rounds]} { set repair_setup_in_rounds 1 }
if {![info exists lock_unchanged_cells]} { set lock_unchanged_cells 0 }
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

file mkdir $report_dir
set report [open $report_dir/$stage.txt w]

if {$round == 1} {
    read_spef $build_dir/route/$design.spef
} else {
    read_spef -corner slow $::env(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
}
report_corner_timing $report "before round $round"

# Setup and hold are repaired to a margin that covers the difference
# between the round's parasitics and sign-off's, slew and load to 15%. On
# sign-off's own extraction the second round needs only what its own
# reroutes move: at the first round's 0.1 ns it put over 2,000 hold buffers
# on reset removal paths that sign-off passed, and their delay broke
# recovery. Each round always runs, and changes nothing where every net
# and path already keeps its margin.
set setup_margin      [dict get {1 0.05 2 0.02 3 none} $round]
set round_hold_margin [dict get {1 0.10 2 0.03 3 none} $round]

set slew_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report [format "%-22s %d" "slew and load misses" $slew_violations]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell with its master, place and nets, to find the nets that the
# repair touches.
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} { continue }
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] \
            [$inst getOrient] $nets]
    }
    return $states
}

set before [cell_states]

remove_fill
global_route -start_incremental
hold_spare_flops
repair_design -slew_margin 15 -cap_margin 15
if {$round < 3} {
    if {$repair_setup_in_rounds} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $round_hold_margin
}
release_spare_flops
puts $report [format "%-22s %d" "macro input buffers" [drive_macro_inputs]]

# Legalization that shifts neighbours to make room touches their nets, and
# the rerouted nets then read slower on sign-off's extraction than the
# round's own. With the cells that the repair left alone locked, only new
# and resized cells move.
set locked {}
if {$lock_unchanged_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
        if {[lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
puts $report [format "%-22s %d" "cells locked" [llength $locked]]

set after [cell_states]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}

# The old wires of a touched net no longer meet its pins, so they go
# before the router takes over the new guides.
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $report [format "%-22s %d of %d" "wires destroyed" $destroyed [dict size $touched]]
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $report_dir/${stage}_drc.rpt -verbose 1

# Long nets routed anew can break the antenna rules again.
if {[check_antennas] > 0} {
    repair_antennas $diode_cell
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $report_dir/${stage}_drc.rpt -verbose 1
}

filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Checks and timing
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
set drc [open $report_dir/${stage}_drc.rpt]
set router_markers [regexp -all {violation type} [read $drc]]
close $drc
puts $report [format "%-22s %8d" "router violations" $router_markers]
puts $report [format "%-22s %8d" "antennas" [check_antennas -report_file $report_dir/${stage}_antenna.rpt]]

save_stage $stage

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corner_timing $report "after round $round"
close $report
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_paths.txt
