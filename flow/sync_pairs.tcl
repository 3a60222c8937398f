# ============================================================================
# sync_pairs.tcl
# Synchronizer stages kept together in the scan chains
# ============================================================================

# Synchronizers of both 2-bit codes
set sync_pair_count 4

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Loads through pass cells, with polarity
proc pass_loads {net} {
    set reached {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} { continue }
            lappend reached $pin $inverted
            if {[[$pin getMTerm] getName] ne "A"} { continue }
            set master [[[$pin getInst] getMaster] getName]
            set output [[$pin getInst] findITerm [expr {[regexp {^sg13g2_inv} $master] ? "Y" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [$output getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend pending [list [$output getNet] [expr {!$inverted}]]
            }
        }
    }
    return $reached
}

# Next scan input, or the scan_out buffer's input. Repair puts buffers and
# inverter pairs into a hop, so only a pin at the net's own polarity counts.
# Hold repair may turn the scan_out buffer into a delay cell.
proc next_scan_pin {net} {
    foreach {pin inverted} [pass_loads $net] {
        if {$inverted} { continue }
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD"} { return $pin }
        set inst [$pin getInst]
        if {$name eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [string match scan_out* [$output getName]]} { return $pin }
        }
    }
    return NULL
}

# Flops of each chain, with its output buffer pin
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    set chain 0
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set flops {}
        while {1} {
            set pin [expr {$net eq "NULL" ? "NULL" : [next_scan_pin $net]}]
            if {$pin eq "NULL"} {
                error "scan chain $chain ends after [expr {[llength $flops] ? [[lindex $flops end] getName] : {its input}}]"
            }
            if {[[$pin getMTerm] getName] ne "SCD"} { break }
            lappend flops [$pin getInst]
            if {[llength $flops] > 20000} { error "scan chain $chain does not end" }
            set net [[[$pin getInst] findITerm Q] getNet]
        }
        set end_net [[[$pin getInst] findITerm X] getNet]
        if {$end_net ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
            error "scan chain $chain ends on [$end_net getName], not on scan_out\[$chain\]"
        }
        lappend chains [list $flops $pin]
        incr chain
    }
    if {$chain == 0} { error "no scan_in ports" }
    return $chains
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The database keeps the generate index of a stage's name escaped
# (g_request\[0\]) where the netlist has it plain, so both are matched.
set sync_stage_pattern {^(u_config_cdc[./]g_[a-z_]+\\?\[[0-9]+\\?\][./]u_sync_[a-z_]+)[./]([a-z_]+)}

# Hold repair can put delay cells between the stages, so Q is followed
# through pass cells to the other stage's D.
proc feeds_stage {from to} {
    set data [$to findITerm D]
    foreach {pin inverted} [pass_loads [[$from findITerm Q] getNet]] {
        if {$pin eq $data && !$inverted} { return 1 }
    }
    return 0
}

# Synchronizers as {first second}
proc find_sync_pairs {flops} {
    set stages {}
    foreach flop $flops {
        if {[regexp $::sync_stage_pattern [$flop getName] -> sync]} {
            dict lappend stages $sync $flop
        }
    }

    set pairs {}
    foreach sync [lsort [dict keys $stages]] {
        set members [dict get $stages $sync]
        if {[llength $members] != 2} {
            error "synchronizer $sync has [llength $members] stages among the scan flops, not 2"
        }
        lassign $members one two
        if {[feeds_stage $one $two]} {
            lappend pairs [list $one $two]
        } elseif {[feeds_stage $two $one]} {
            lappend pairs [list $two $one]
        } else {
            error "synchronizer $sync has no stage that feeds the other"
        }
    }

    if {[llength $pairs] != $::sync_pair_count} {
        error "[llength $pairs] synchronizers found among the scan flops, $::sync_pair_count expected"
    }
    return $pairs
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Pair rule on every chain, lengths returned
proc check_sync_pairs {pairs} {
    set place {}
    set lengths {}
    set chains {}
    set chain 0
    foreach entry [scan_chains] {
        set flops [lindex $entry 0]
        set position 0
        foreach flop $flops {
            if {[dict exists $place $flop]} {
                error "[$flop getName] lies in scan chains [lindex [dict get $place $flop] 0] and $chain"
            }
            dict set place $flop [list $chain $position]
            incr position
        }
        lappend chains $flops
        lappend lengths [llength $flops]
        incr chain
    }

    foreach pair $pairs {
        lassign $pair first second
        foreach stage $pair {
            if {![dict exists $place $stage]} { error "[$stage getName] is in no scan chain" }
        }
        lassign [dict get $place $first] chain position
        set flops [lindex $chains $chain]
        if {$position == 0} {
            error "scan chain $chain starts on [$first getName], the first stage of a synchronizer"
        }
        if {$position == [llength $flops] - 1} {
            error "scan chain $chain ends on [$first getName], the first stage of a synchronizer"
        }
        set next [lindex $flops $position+1]
        if {$next ne $second} {
            error "scan chain $chain has [$next getName] after [$first getName], not its second stage"
        }
        if {$position + 1 == [llength $flops] - 1} {
            error "scan chain $chain ends on [$second getName], the second stage of a synchronizer"
        }
    }
    return $lengths
}

# ----------------------------------------------------------------------------
# Re-link of a stitched layout
# ----------------------------------------------------------------------------

proc chain_place {chains flop} {
    set chain 0
    foreach flops $chains {
        set index [lsearch -exact $flops $flop]
        if {$index >= 0} { return [list $chain $index] }
        incr chain
    }
    error "[$flop getName] is in no scan chain"
}

proc move_flop {chains flop anchor side} {
    lassign [chain_place $chains $flop] chain index
    lset chains $chain [lreplace [lindex $chains $chain] $index $index]
    lassign [chain_place $chains $anchor] chain index
    if {$side eq "after"} { incr index }
    lset chains $chain [linsert [lindex $chains $chain] $index $flop]
    return $chains
}

# Pair at a chain end swapped inward
proc move_pair_inward {chains pair stages} {
    lassign $pair first second
    lassign [chain_place $chains $first] chain index
    set flops [lindex $chains $chain]
    if {$index == 0} {
        set other [expr {$index + 2}]
        while {$other < [llength $flops] && [lindex $flops $other] in $stages} { incr other }
        if {$other == [llength $flops]} { return {} }
        set chains [move_flop $chains [lindex $flops $other] $first before]
    }

    lassign [chain_place $chains $first] chain index
    set flops [lindex $chains $chain]
    if {$index + 2 == [llength $flops]} {
        set other [expr {$index - 1}]
        while {$other >= 0 && [lindex $flops $other] in $stages} { incr other -1 }
        if {$other < 0} { return {} }
        set chains [move_flop $chains [lindex $flops $other] $second after]
    }
    return $chains
}

proc pairs_in_place {chains pairs} {
    foreach pair $pairs {
        lassign $pair first second
        lassign [chain_place $chains $first] chain index
        set flops [lindex $chains $chain]
        if {$index == 0 || [lindex $flops $index+1] ne $second || $index + 2 >= [llength $flops]} {
            return 0
        }
    }
    return 1
}

# Source of each scan input, {in k} and {out k} at the chain ends
proc scan_links {chains} {
    set links {}
    set chain 0
    foreach flops $chains {
        set source [list in $chain]
        foreach flop $flops {
            dict set links $flop $source
            set source $flop
        }
        dict set links [list out $chain] $source
        incr chain
    }
    return $links
}

proc changed_links {before after} {
    set changes {}
    dict for {target source} $after {
        if {[dict get $before $target] ne $source} { dict set changes $target $source }
    }
    return $changes
}

# Unloaded pass cells removed back to a loaded net
proc remove_unloaded_pass {name} {
    set block [ord::get_db_block]
    while {[set net [$block findNet $name]] ne "NULL"} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} { break }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} { break }
        set input [[$inst findITerm A] getNet]
        puts "sync pairs: removing [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq "NULL"} { return "" }
        set name [$input getName]
    }
    return $name
}

# Of the orders that keep every pair so far, the one that moves the fewest
# scan inputs is taken. A moved pin goes onto a flop's own Q or onto the net
# that fed the chain's first flop, so no inverted net enters a chain. The
# caller reroutes the returned nets.
proc relink_sync_pairs {pairs} {
    set chains {}
    set out_pins {}
    set start_nets {}
    foreach entry [scan_chains] {
        lassign $entry flops out_pin
        lappend chains $flops
        lappend out_pins $out_pin
        lappend start_nets [[[lindex $flops 0] findITerm SCD] getNet]
    }
    set stages [concat {*}$pairs]
    set before [scan_links $chains]

    # Order of least change
    set kept {}
    foreach pair $pairs {
        lappend kept $pair
        lassign $pair first second
        lassign [chain_place $chains $first] first_chain first_index
        lassign [chain_place $chains $second] second_chain second_index
        if {$first_chain == $second_chain && $second_index == $first_index + 1} {
            set candidates [list $chains]
        } else {
            set candidates [list [move_flop $chains $first $second before] \
                                 [move_flop $chains $second $first after]]
        }
        set best {}
        foreach order $candidates {
            set order [move_pair_inward $order $pair $stages]
            if {$order eq {} || ![pairs_in_place $order $kept]} { continue }
            set cost [dict size [changed_links $before [scan_links $order]]]
            if {$best eq {} || $cost < $best_cost} {
                set best $order
                set best_cost $cost
            }
        }
        if {$best eq {}} { error "no chain order keeps the stages of [$first getName] together" }
        set chains $best
    }

    # Pins moved
    set changed {}
    set released {}
    dict for {target source} [changed_links $before [scan_links $chains]] {
        if {[lindex $target 0] eq "out"} {
            set pin [lindex $out_pins [lindex $target 1]]
        } else {
            set pin [$target findITerm SCD]
        }
        if {[lindex $source 0] eq "in"} {
            set net [lindex $start_nets [lindex $source 1]]
        } else {
            set net [[$source findITerm Q] getNet]
        }
        set old_name [[$pin getNet] getName]
        $pin disconnect
        $pin connect $net
        lappend released $old_name
        dict set changed $old_name 1
        dict set changed [$net getName] 1
    }
    puts "sync pairs: [llength $released] scan inputs moved"

    foreach name $released {
        set kept_name [remove_unloaded_pass $name]
        if {$kept_name ne ""} { dict set changed $kept_name 1 }
    }
    set block [ord::get_db_block]
    set nets {}
    foreach name [dict keys $changed] {
        if {[$block findNet $name] ne "NULL"} { lappend nets $name }
    }
    return $nets
}
