# ============================================================================
# eco_ports.tcl
# Last repair of input port paths on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The flow's rounds leave port paths that sign-off reads a few tens of
# picoseconds short: a scan input reached its first flop through a buf_1 on
# 68 fF of wire, behind a hold buffer of the second round. On sign-off's
# extraction of the last round, each buffer on an input port's path that
# misses setup at the slow corner takes the strongest size, hold buffers
# aside, and hold is then repaired as in the second round.
set stage eco_ports
set strong_buffer sg13g2_buf_8

load_stage_corners eco_final
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
file mkdir $report_dir
set report [open $report_dir/$stage.txt w]

read_spef -corner slow $::env(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
report_corner_timing $report "before the port repair"

# ----------------------------------------------------------------------------
# Buffers of the missing port paths
# ----------------------------------------------------------------------------

set weak {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
              -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
foreach end $ends {
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} { continue }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match hold* [$inst getName]]} { continue }
        if {[regexp {^sg13g2_buf_[124]$} $master]} { dict set weak [$inst getName] $inst }
    }
}
puts $report [format "%-26s %8d" "port paths that miss" [llength $ends]]

proc cell_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return $nets
}

remove_fill
global_route -start_incremental
set touched {}
dict for {name inst} $weak {
    replace_cell $name $strong_buffer
    foreach net [cell_nets $inst] { dict set touched $net 1 }
}
puts $report [format "%-26s %8d" "buffers sized up" [dict size $weak]]

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} { continue }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
    }
    return $states
}

set before [cell_states]
repair_timing -hold -hold_margin 0.03
detailed_placement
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
report_corner_timing $report "after the port repair"
close $report
