# ============================================================================
# eco_ports.tcl
# Last setup, recovery and clock slew repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The flow's rounds leave paths that sign-off reads short: a scan input
# reached its first flop through a buf_1 on 68 fF of wire, behind a hold
# buffer of the second round, and the third round's slew repair strings
# buf_1 and buf_2 cells along long macro output nets. On sign-off's
# extraction of the last round, each buffer on a path that misses setup at
# the slow corner takes the strongest size that fits beside it, hold
# buffers aside.
#
# Setup repair in the rounds may also move a register a few hundred microns
# towards its data and away from its clock leaf buffer. Where the sinks of
# a leaf see more slew than the clock limit below, a sink far from the leaf
# moves to a leaf near it, and a leaf without such sinks takes the next size
# that fits beside it until they don't. Hold is then repaired as in the second round.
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
# Cells and paths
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

# ----------------------------------------------------------------------------
# Sizing in place
# ----------------------------------------------------------------------------

# Where the rows are full, legalization carries a larger cell to the
# nearest gap that fits it, which in the strip was 1,100 um away. A cell is
# therefore sized up only as far as the free sites beside it in its row
# allow, and shifted along the row within them, so that it stays legal
# where it stands.
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc row_of {inst} {
    set box [$inst getBBox]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            return $row
        }
    }
    return NULL
}

# The largest size of the list, up to index most, that fits beside the
# cell; the cell takes it and its new place. Returns the index taken, or
# the present one when no larger size fits.
proc size_in_place {inst sizes most} {
    set present [lsearch $sizes [[$inst getMaster] getName]]
    set row [row_of $inst]
    if {$row eq "NULL"} { return $present }
    set box [$inst getBBox]
    set y [$box yMin]
    set left  [[$row getBBox] xMin]
    set right [[$row getBBox] xMax]
    foreach cell [dict get $::row_cells $y] {
        lassign $cell x0 x1 name
        if {$name eq [$inst getName]} { continue }
        if {$x1 <= [$box xMin]} { set left [expr {max($left, $x1)}] }
        if {$x0 >= [$box xMax]} { set right [expr {min($right, $x0)}] }
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    for {set size $most} {$size > $present} {incr size -1} {
        set width [[[ord::get_db] findMaster [lindex $sizes $size]] getWidth]
        if {$right - $left < $width} { continue }
        set x [expr {min(max([$box xMin], $left), $right - $width)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $left} { incr x $site }
        if {$x + $width > $right} { continue }
        replace_cell [$inst getName] [lindex $sizes $size]
        $inst setLocation $x [lindex [$inst getLocation] 1]
        set cells {}
        foreach cell [dict get $::row_cells $y] {
            if {[lindex $cell 2] ne [$inst getName]} { lappend cells $cell }
        }
        lappend cells [list $x [expr {$x + $width}] [$inst getName]]
        dict set ::row_cells $y $cells
        return $size
    }
    return $present
}

# ----------------------------------------------------------------------------
# Buffers of the missing paths
# ----------------------------------------------------------------------------

# A buffer sized up slows the path that drives it, so the search runs again
# until no weak buffer is left on a missing path. Each buffer is tried once.
set path_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sized 0
set no_room 0
set tried {}
for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [weak_path_buffers] missing weak
    if {$pass == 1} {
        puts $report [format "%-26s %8d" "paths that miss" $missing]
    }
    set fresh 0
    dict for {name inst} $weak {
        if {[dict exists $tried $name]} { continue }
        dict set tried $name 1
        incr fresh
        set present [lsearch $path_sizes [[$inst getMaster] getName]]
        if {[size_in_place $inst $path_sizes [lsearch $path_sizes $strong_buffer]] > $present} {
            foreach net [cell_nets $inst] { dict set touched $net 1 }
            incr sized
        } else {
            incr no_room
        }
    }
    if {$fresh == 0} { break }
}
puts $report [format "%-26s %8d" "buffers without room" $no_room]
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

# Setup repair in the rounds may carry a register far from the other sinks
# of its leaf, whose long wire then slows the clock at every sink of the
# leaf. A larger leaf cannot stay in place where the rows are full, and
# legalization once carried such leaves 200 to 300 um away from all their
# sinks. A sink farther than clock_far from its leaf therefore moves to the
# nearest leaf of the same clock and polarity that lies within clock_far of
# it and has room under the fanout limit, or else, with strays near it, to
# a new leaf of the same cell, driven from the net that drives its old leaf
# and placed among them. Only a leaf without strays is sized up.
set clock_far   100.0
set dbu         [$block getDbUnitsPerMicron]

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return $term }
    }
    return NULL
}

# The net at the head of a leaf's chain of buffers and inverters (a port or
# a clock gate's output), and the number of inverters on the way, mod 2
proc clock_source {inst} {
    set parity 0
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set parity [expr {1 - $parity}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list [[[output_term $inst] getNet] getName] $parity]
        }
        set net [[input_term $inst] getNet]
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} { return [list [$net getName] $parity] }
        set inst $driver
    }
}

# The data input of a new cell, which has no net yet
proc input_term_of_master {inst} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return $term }
    }
    error "[$inst getName] has no signal input"
}

proc sink_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend terms $term }
    }
    return $terms
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# Leaves of each clock source, with their room under the fanout limit
set leaves_of {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} { continue }
    dict lappend leaves_of [clock_source $inst] $inst
}

set clock_sized 0
set sinks_moved 0
set leaves_added 0
dict for {name net} $leaf_drivers {
    set inst [$block findInst $name]
    set leaf_net [[output_term $inst] getNet]
    set strays {}
    foreach term [sink_terms $leaf_net] {
        if {[distance [[$term getInst] getLocation] [$inst getLocation]] > $clock_far} {
            lappend strays $term
        }
    }
    set source [clock_source $inst]
    set kept {}
    foreach term $strays {
        set sink_place [[$term getInst] getLocation]
        set best NULL
        set best_distance $clock_far
        foreach leaf [dict get $leaves_of $source] {
            if {$leaf eq $inst} { continue }
            if {[llength [sink_terms [[output_term $leaf] getNet]]] >= $cts_cluster} { continue }
            set d [distance [$leaf getLocation] $sink_place]
            if {$d < $best_distance} {
                set best $leaf
                set best_distance $d
            }
        }
        if {$best eq "NULL"} {
            lappend kept $term
            continue
        }
        set target [[output_term $best] getNet]
        $term disconnect
        $term connect $target
        dict set touched [$leaf_net getName] 1
        dict set touched [$target getName] 1
        incr sinks_moved
        puts $report [format "%-26s %s to %s, %.0f um away" "clock sink moved" \
            [[$term getInst] getName] [$best getName] $best_distance]
    }
    # Strays without a leaf near them go in groups to new leaves.
    while {[llength $kept] > 0} {
        set first [lindex $kept 0]
        set group {}
        set rest {}
        foreach term $kept {
            if {[llength $group] < $cts_cluster
                && [distance [[$term getInst] getLocation] [[$first getInst] getLocation]] <= $cts_cluster_span} {
                lappend group $term
            } else {
                lappend rest $term
            }
        }
        set kept $rest
        set sum_x 0
        set sum_y 0
        foreach term $group {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set parent [[input_term $inst] getNet]
        incr leaves_added
        set new_leaf [odb::dbInst_create $block [$inst getMaster] ${name}_split$leaves_added]
        set new_net [odb::dbNet_create $block [$leaf_net getName]_split$leaves_added]
        $new_net setSigType CLOCK
        [input_term_of_master $new_leaf] connect $parent
        [output_term $new_leaf] connect $new_net
        foreach term $group {
            $term disconnect
            $term connect $new_net
        }
        $new_leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $new_leaf setPlacementStatus PLACED
        dict lappend leaves_of $source $new_leaf
        dict set touched [$parent getName] 1
        dict set touched [$leaf_net getName] 1
        dict set touched [$new_net getName] 1
        puts $report [format "%-26s %s, %d sinks, on %s" "clock leaf added" [$new_leaf getName] \
            [llength $group] [$parent getName]]
    }
    if {[llength $strays] > 0} { continue }

    set sizes {}
    foreach family $clock_sizes {
        if {[[$inst getMaster] getName] in $family} { set sizes $family }
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0} { continue }
    set first $size
    while {[worst_sink_slew $net] > $clock_slew_limit && $size < [llength $sizes] - 1} {
        set taken [size_in_place $inst $sizes [expr {$size + 1}]]
        if {$taken <= $size} { break }
        set size $taken
    }
    if {$size == $first} {
        puts $report [format "%-26s %s" "clock leaf without room" $name]
        continue
    }
    foreach net_name [cell_nets $inst] { dict set touched $net_name 1 }
    incr clock_sized
}
puts $report [format "%-26s %8d" "clock sinks moved" $sinks_moved]
puts $report [format "%-26s %8d" "clock leaves added" $leaves_added]
puts $report [format "%-26s %8d" "clock buffers sized up" $clock_sized]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# The rounds' slew and load repair may reach a far register's reset pin
# through a string of single-fanout buffers that legalization scattered
# over a few hundred microns of full rows: in the strip, three trim
# registers missed recovery by up to 0.2 ns behind 16 such buffers. A reset
# pin that misses recovery at the slow corner therefore moves to the net of
# the same reset tree (buffers only, so the same signal) that reaches it
# earliest by estimate, the arrival at the net's driver plus reset_wire_delay
# for each micron from the driver, where the driver keeps reset_spare of
# slack and room under the fanout limit, and is a buf_8 or larger or can be
# sized to one in place.
set reset_wire_delay 0.001
set reset_spare      0.3
set fanout_limit     8
set reset_sizes      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_strong     3

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Nets of the buffer tree that carries the net's signal, from its root on
proc tree_nets {net} {
    while {1} {
        set driver [driver_term $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} { break }
        set net [[input_term [$driver getInst]] getNet]
    }
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach term [[lindex $nets $i] getITerms] {
            if {[$term isOutputSignal] || ![is_tree_buffer [$term getInst]]} { continue }
            set out [output_term [$term getInst]]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    return $nets
}

set reset_moved 0
set reset_ends {}
foreach end [find_timing_paths -path_delay max -corner slow \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [[$end path] pin]
    if {[$pin is_top_level_port]} { continue }
    if {[get_property [get_property $pin liberty_port] name] ne "RESET_B"} { continue }
    lappend reset_ends $pin
}
foreach pin $reset_ends {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    set term [$inst findITerm RESET_B]
    set net [$term getNet]
    set arrival [get_property $pin arrival_max]
    set candidates {}
    foreach candidate [tree_nets $net] {
        if {$candidate eq $net} { continue }
        set driver [driver_term $candidate]
        if {$driver eq "NULL"} { continue }
        if {[llength [$candidate getITerms]] - 1 >= $fanout_limit} { continue }
        set driver_pin [sta::db_to_sta_pin $driver]
        if {[get_property $driver_pin slack_max] < $reset_spare} { continue }
        set cost [expr {[get_property $driver_pin arrival_max]
                        + $reset_wire_delay * [distance [[$driver getInst] getLocation] [$inst getLocation]]}]
        if {$cost < $arrival} { lappend candidates [list $cost $candidate] }
    }
    # The driver takes the long wire to the pin: it must be a buf_8 or
    # larger, or become one in place, or slew breaks its limit (a buf_1
    # and a buf_2 gave 1.3 ns at the slow corner, against 1 ns).
    set best NULL
    foreach pair [lsort -real -index 0 $candidates] {
        lassign $pair cost candidate
        set driver_inst [[driver_term $candidate] getInst]
        set present [lsearch $reset_sizes [[$driver_inst getMaster] getName]]
        if {$present < 0} { continue }
        if {$present < $reset_strong} {
            set sized_to [size_in_place $driver_inst $reset_sizes [expr {[llength $reset_sizes] - 1}]]
            if {$sized_to > $present} {
                foreach net_name [cell_nets $driver_inst] { dict set touched $net_name 1 }
            }
            if {$sized_to < $reset_strong} { continue }
        }
        set best $candidate
        set best_cost $cost
        break
    }
    if {$best eq "NULL"} {
        puts $report [format "%-26s %s" "reset pin without a net" $name]
        continue
    }
    $term disconnect
    $term connect $best
    dict set touched [$net getName] 1
    dict set touched [$best getName] 1
    incr reset_moved
    puts $report [format "%-26s %s to %s, %.2f ns by estimate, from %.2f" "reset pin moved" $name \
        [$best getName] $best_cost $arrival]
}
puts $report [format "%-26s %8d" "reset pins moved" $reset_moved]

# Buffers of the reset trees left without a load go, back along their chain.
set unloaded_removed 0
set left [dict keys $touched]
while {[llength $left] > 0} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set driver [driver_term $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} { continue }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} { continue }
    set input [[input_term $inst] getNet]
    set net_name [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched $net_name
    dict set touched [$input getName] 1
    lappend left [$input getName]
    incr unloaded_removed
}
puts $report [format "%-26s %8d" "unloaded buffers removed" $unloaded_removed]

# ----------------------------------------------------------------------------
# Hold repair and routing
# ----------------------------------------------------------------------------

# Sized cells stand legal in their rows, and only the new clock leaves
# still need a place.
set sized_states [cell_states]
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

# Cells that stood before this stage keep their places, sized ones too, so
# that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[lrange [dict get $sized_states $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# The farthest that legalization carried a cell from where it stood before
# hold repair (a new leaf from the middle of its sinks)
set farthest 0.0
set farthest_name none
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set d [distance [lindex $place 0] [$inst getLocation]]
    if {$d > $farthest} {
        set farthest $d
        set farthest_name $name
    }
}
puts $report [format "%-26s %8.1f um, %s" "largest legalization move" $farthest $farthest_name]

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
