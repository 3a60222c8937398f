# ============================================================================
# stitch.tcl
# Scan chains stitched by placement, one clock each
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]

load_stage spares
load_timing
set_routing_layers -signal $signal_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# A clock gate passes the clock on its CLK pin, a buffer or inverter on its
# only input.
proc clock_source {net} {
    set name [$net getName]
    if {[info exists ::clock_of($name)]} { return $::clock_of($name) }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [set ::clock_of($name) [$port getName]]
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
    } else {
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            error "clock net $name is driven by [$inst getName], which is no buffer"
        }
        set input [lindex $inputs 0]
    }
    return [set ::clock_of($name) [clock_source [$input getNet]]]
}

# Buffers and inverters left without a load are taken out, back to the
# first net that still has one.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0
           && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] > 1} { break }
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        puts "stitch: removing [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Spare flops join a chain only when a fix puts them to use.
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { continue }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach flop $flops {
    set clock [clock_source [[$flop findITerm CLK] getNet]]
    if {$clock ni {clk_pix clk_ahb}} {
        error "flop [$flop getName] is clocked from $clock"
    }
    lappend domain($clock) $flop
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The two stages of a synchronizer go into a chain together, first stage
# first, and never at a chain end. The first stage then feeds only the
# second, and no chain ends on a flop that samples the other clock.
set sync_pairs [find_sync_pairs $flops]
foreach pair $sync_pairs {
    lassign $pair one two
    set sync_pair($one) $pair
    set second_stage($two) 1
    puts "stitch: synchronizer [$one getName] then [$two getName]"
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

# Vertical stripes from west to east, walked north and south in turn.
# Stripes of 25 um gave 9% less chain wire than 40 um but twice the global
# route overflow, because more of the chain then runs north to south,
# where the macros leave few tracks.
set stripe_width 40.0
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set stripe  [expr {round($stripe_width * $dbu)}]

proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        if {[info exists ::second_stage($flop)]} { continue }
        lassign [$flop getLocation] x y
        set column [expr {($x - $::core_x0) / $::stripe}]
        set along  [expr {$column % 2 ? $::core_y1 - $y : $y - $::core_y0}]
        lappend keyed [list [expr {$column * 100000000 + $along}] $flop]
    }
    set units {}
    foreach entry [lsort -integer -index 0 $keyed] {
        set flop [lindex $entry 1]
        if {[info exists ::sync_pair($flop)]} {
            lappend units $::sync_pair($flop)
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each clock's serpentine is cut into runs of equal flop count, so that
# neighboring chains take neighboring parts of the core.
set chain_clocks {clk_pix 7 clk_ahb 1}
set chain 0
foreach {clock count} $chain_clocks {
    set units [serpentine $domain($clock)]
    set total [llength $domain($clock)]
    set taken 0
    set index 0
    for {set part 1} {$part <= $count} {incr part} {
        set limit [expr {round(double($total) * $part / $count)}]
        set members {}
        while {$index < [llength $units] && $taken < $limit} {
            set unit [lindex $units $index]
            lappend members $unit
            incr taken [llength $unit]
            incr index
        }
        if {[llength [lindex $members 0]] > 1} {
            set members [lreplace $members 0 1 [lindex $members 1] [lindex $members 0]]
        }
        if {[llength [lindex $members end]] > 1} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set chain_clock($chain) $clock
        set chain_flops($chain) [concat {*}$members]
        incr chain
    }
}
set chain_count $chain

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster sg13g2_buf_1]

proc pin_center {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Input buffer by the pin, legalized below
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    if {[llength [$in_net getITerms]] > 0} { error "scan_in\[$chain\] is already in use" }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set scan_net  [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $scan_net
    lassign [pin_center $in_port] pin_x pin_y
    $in_buffer setLocation $pin_x $core_y0
    $in_buffer setPlacementStatus PLACED

    set wire  [hop [pin_center $in_port] [[lindex $chain_flops($chain) 0] getLocation]]
    set place [[lindex $chain_flops($chain) 0] getLocation]
    foreach flop $chain_flops($chain) {
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $scan_net
        set scan_net [[$flop findITerm Q] getNet]
        set wire  [expr {$wire + [hop $place [$flop getLocation]]}]
        set place [$flop getLocation]
    }

    # The output buffer of synthesis is kept, its input moved from the tie
    # tree to the chain.
    set out_buffer [net_driver [$out_port getNet]]
    if {$out_buffer eq "NULL" || [[$out_buffer getMTerm] getName] ne "X"} {
        error "scan_out\[$chain\] has no output buffer"
    }
    set buffer_input [[$out_buffer getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $scan_net
    remove_unloaded $tie_net

    set wire [expr {$wire + [hop $place [pin_center $out_port]]}]
    set chain_wire($chain) [expr {double($wire) / $dbu}]
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The scan ports' wires to the chain ends are timed at the pixel clock
# period here, so they need the setup repair as well.
estimate_parasitics -placement
hold_spare_flops
repair_design
repair_timing -setup
release_spare_flops
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Synchronizer check
# ----------------------------------------------------------------------------

# Chains walked again after repair
set walked_lengths [check_sync_pairs $sync_pairs]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $walked_lengths $chain] != [llength $chain_flops($chain)]} {
        error "scan chain $chain walks [lindex $walked_lengths $chain] flops, [llength $chain_flops($chain)] stitched"
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Walked from the port through buffers and inverters to the scan and gate
# pins, each net checked against the fanout limit.
set fanout_limit 8
set tree_nets  [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set tree_fanout 0
set tree_sinks 0
while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        set output {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend output $pin }
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && [llength $output] == 1} {
            incr tree_cells
            lappend tree_nets [[lindex $output 0] getNet]
        } else {
            incr tree_sinks
        }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
}
if {$tree_fanout > $fanout_limit} {
    error "scan_en tree has a net of fanout $tree_fanout"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $report_dir
set report [open $report_dir/scan.txt w]
puts $report [format "%-6s %-8s %7s %10s  %-44s %s" chain clock length "wire um" "first flop" "last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $report [format "%-6d %-8s %7d %10.0f  %-44s %s" $chain $chain_clock($chain) \
        [llength $chain_flops($chain)] $chain_wire($chain) \
        [[lindex $chain_flops($chain) 0] getName] [[lindex $chain_flops($chain) end] getName]]
}
puts $report ""
puts $report [format "%-24s %8d" "scan flops" [llength $flops]]
puts $report [format "%-24s %8d" "scan_en tree cells" $tree_cells]
puts $report [format "%-24s %8d" "scan_en tree sinks" $tree_sinks]
puts $report [format "%-24s %8d" "scan_en largest fanout" $tree_fanout]
puts $report [format "%-24s %8.3f ns" "wns, slow corner" [sta::worst_slack -max]]
puts $report [format "%-24s %8.3f ns" "tns, slow corner" [sta::total_negative_slack -max]]
close $report

save_stage stitch
