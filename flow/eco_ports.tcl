# ============================================================================
# eco_ports.tcl
# Last setup and clock slew repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The flow's rounds leave paths that sign-off reads short: a scan input
# reached its first flop through a buf_1 on 68 fF of wire, behind a hold
# buffer of the second round, and the third round's slew repair strings
# buf_1 and buf_2 cells along long macro output nets. On sign-off's
# extraction of the last round, each buffer on a path that misses setup at
# the slow corner takes the strongest size, hold buffers aside.
#
# Setup repair in the rounds may also move a register a few hundred microns
# towards its data and away from its clock leaf buffer. A leaf buffer whose
# sinks see more slew than the clock limit below takes the next size up
# until they don't. Hold is then repaired as in the second round.
set stage eco_ports
set strong_buffer sg13g2_buf_8

load_stage_corners eco_final
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SETTINGS_HOOK)]} { source $::env(ECO_SETTINGS_HOOK) }
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
file mkdir $report_dir
set report [open $report_dir/$stage.txt w]

read_spef -corner slow $::env(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
report_corner_timing $report "before the last repair"

# ----------------------------------------------------------------------------
# Buffers of the missing paths
# ----------------------------------------------------------------------------

proc cell_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return $nets
}

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} { continue }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
    }
    return $states
}

# Weak buffers on the worst path of each end that misses setup
proc weak_path_buffers {} {
    set weak {}
    set ends [find_timing_paths -path_delay max -corner slow \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} { continue }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[string match hold* [$inst getName]]} { continue }
            if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
                dict set weak [$inst getName] $inst
            }
        }
    }
    return [list [llength $ends] $weak]
}

remove_fill
global_route -start_incremental
set touched {}
set before [cell_states]

# A buffer sized up slows the path that drives it, so the search runs again
# until no weak buffer is left on a missing path.
set sized 0
for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [weak_path_buffers] missing weak
    if {$pass == 1} {
        puts $report [format "%-26s %8d" "paths that miss" $missing]
    }
    if {[dict size $weak] == 0} { break }
    dict for {name inst} $weak {
        replace_cell $name $strong_buffer
        foreach net [cell_nets $inst] { dict set touched $net 1 }
        incr sized
    }
}
puts $report [format "%-26s %8d" "buffers sized up" $sized]

# ----------------------------------------------------------------------------
# Clock leaf buffers
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner. The slow
# corner's slew is about 1.65 times the typical one here.
set clock_slew_limit 0.20
set clock_sizes {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc worst_sink_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Macro clock pins have limits of their own and are left as they are. A
# leaf behind a clock gate may be an inverter, which keeps its kind.
set leaf_drivers {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { continue }
    if {[get_property $pin slew_max] <= $clock_slew_limit} { continue }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    dict set leaf_drivers [get_full_name [get_cells -of_objects $driver]] $net
}
set clock_sized 0
dict for {name net} $leaf_drivers {
    set inst [$block findInst $name]
    set sizes {}
    foreach family $clock_sizes {
        if {[[$inst getMaster] getName] in $family} { set sizes $family }
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0} { continue }
    while {[worst_sink_slew $net] > $clock_slew_limit && $size < [llength $sizes] - 1} {
        incr size
        replace_cell $name [lindex $sizes $size]
    }
    foreach net_name [cell_nets $inst] { dict set touched $net_name 1 }
    incr clock_sized
}
puts $report [format "%-26s %8d" "clock buffers sized up" $clock_sized]

# ----------------------------------------------------------------------------
# Hold repair and routing
# ----------------------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
repair_timing -hold -hold_margin 0.03

# Hold repair may also move the cells that stood before it, sized or not.
# They go back to their places, because such moves once took a gate of the
# word ring and a clock leaf buffer some 200 um from their registers.
set put_back 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { continue }
    lassign [dict get $places $name] location orient
    if {[$inst getLocation] eq $location} { continue }
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr put_back
}
puts $report [format "%-26s %8d" "cells put back" $put_back]

# Cells that this stage did not change keep their places, so that only
# sized and new cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets of the cells that hold repair or legalization added, changed or moved
set after [cell_states]
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [lindex $state 2] { dict set touched $net 1 }
    }
}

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
puts $report [format "%-26s %8d" "wires destroyed" $destroyed]
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $report_dir/${stage}_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Checks and timing
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
set drc [open $report_dir/${stage}_drc.rpt]
set router_markers [regexp -all {violation type} [read $drc]]
close $drc
puts $report [format "%-26s %8d" "router violations" $router_markers]
puts $report [format "%-26s %8d" "antennas" [check_antennas -report_file $report_dir/${stage}_antenna.rpt]]

save_stage $stage

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corner_timing $report "after the last repair"
close $report
