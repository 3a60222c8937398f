# ============================================================================
# eco_logic.tcl
# Functional ECO on a routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] sync_pairs.tcl]

proc load_stage_corners_from {folder} {
    define_corners slow fast
    foreach lef $::lef_files { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $folder/$::design.odb
}

set start_dir  $::env(START_DIR)
set patch_file $::env(PATCH)
set eco_name   $::env(ECO_NAME)
set stage      ${eco_name}_logic

# The placer's density aim for the new cells, that of the flow's placement
set eco_density 0.70

load_stage_corners_from $start_dir
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

file mkdir $report_dir
set report [open $report_dir/$stage.txt w]
puts $report [format "%-26s %s" "start" $start_dir/$design.odb]
puts $report [format "%-26s %s" "patch" $patch_file]

# ----------------------------------------------------------------------------
# Names and nets
# ----------------------------------------------------------------------------

# Names of the synthesized netlist carry brackets that the database keeps
# escaped when they are not bus bits.
proc name_forms {name} {
    return [list $name [string map {[ \\[ ] \\]} $name]]
}

proc find_inst {name} {
    foreach form [name_forms $name] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} { return $inst }
    }
    return NULL
}

proc find_net {name} {
    foreach form [name_forms $name] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

proc refuse {message} {
    error "$::patch_file:$::line_number: $message"
}

proc patch_net {reference} {
    if {[string match net:* $reference]} {
        set net [find_net [string range $reference 4 end]]
        if {$net eq "NULL"} { refuse "no net [string range $reference 4 end]" }
        return $net
    }
    if {[string match new:* $reference]} {
        set name [lindex [name_forms [string range $reference 4 end]] 1]
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        dict set ::touched $name 1
        return $net
    }
    if {[regexp {^const:([01])$} $reference -> level]} { return [list const $level] }
    refuse "cannot read $reference"
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { refuse "no cell $name" }
    return $master
}

# A constant input gets a tie cell of its own beside the pin, as the flow
# gives every tied pin.
set tie_count 0
proc join_pin {pin reference} {
    set net [patch_net $reference]
    if {[lindex $net 0] eq "const"} {
        set master [master_of [expr {[lindex $net 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set output [expr {[lindex $net 1] ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $::block $master ${::eco_name}_tie_[incr ::tie_count]]
        set net [odb::dbNet_create $::block ${::eco_name}_tie_net_$::tie_count]
        [$tie findITerm $output] connect $net
        lappend ::new_cells $tie
        dict set ::tie_of $tie [$pin getInst]
    }
    if {[$pin getNet] ne "NULL"} {
        dict set ::touched [[$pin getNet] getName] 1
        lappend ::released_loads [$pin getNet]
        $pin disconnect
    }
    $pin connect $net
    dict set ::touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

puts $report [format "%-26s %8d" "fill cells removed" [remove_fill]]
global_route -start_incremental

set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set touched        {}
set new_cells      {}
set new_registers  {}
set released_loads {}
set tie_of         {}
set rewired        0
set line_number    0

set patch [open $patch_file]
while {[gets $patch line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} { continue }
    set command [lindex $words 0]

    if {$command eq "gate" && [llength $words] == 3} {
        set inst [odb::dbInst_create $block [master_of [lindex $words 2]] [lindex $words 1]]
        lappend new_cells $inst

    } elseif {$command eq "register" && [llength $words] == 3} {
        if {[lindex $words 2] ni [dict values $scan_masters]} { refuse "[lindex $words 2] is no scan flip-flop" }
        set master [master_of [lindex $words 2]]
        set inst [odb::dbInst_create $block $master [lindex [name_forms [lindex $words 1]] 1]]
        lappend new_cells $inst
        lappend new_registers $inst

    } elseif {$command eq "connect" && [llength $words] == 4} {
        lassign $words command inst_name pin_name reference
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} { refuse "no instance $inst_name" }
        # The clock and reset of a new register come from its neighbor below.
        if {$inst in $new_registers && $pin_name in {CLK RESET_B}} { continue }
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} { refuse "$inst_name has no pin $pin_name" }
        join_pin $pin $reference

    } elseif {$command eq "rewire" && [llength $words] == 4} {
        lassign $words command inst_name pin_name reference
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} { refuse "no instance $inst_name" }
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} { refuse "$inst_name has no pin $pin_name" }
        join_pin $pin $reference
        incr rewired

    } elseif {$command eq "near" && [llength $words] == 3} {
        set inst [find_inst [lindex $words 1]]
        set neighbor [find_inst [lindex $words 2]]
        if {$inst eq "NULL" || $neighbor eq "NULL"} { refuse "no register [lindex $words 1] or [lindex $words 2]" }
        dict set near_of $inst $neighbor

    } else {
        refuse "cannot read \"[string trim $line]\""
    }
}
close $patch

# ----------------------------------------------------------------------------
# Registers: clock, reset and scan
# ----------------------------------------------------------------------------

# Each new register takes the reset net of its neighbor and joins the scan
# chain right after it.
proc scan_successor {flop} {
    return [chain_next [[$flop findITerm Q] getNet]]
}

proc chain_next {start} {
    # Repair may have put buffers or pairs of inverters behind the output,
    # so the chain's next scan input is found through them, at the output's
    # own polarity.
    set pending [list [list $start 0]]
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            set name [[$pin getMTerm] getName]
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {$name eq "SCD" && !$inverted} { return $pin }
            if {$name ne "A"} { continue }
            set output [$inst findITerm [expr {[regexp {^sg13g2_inv} $master] ? "Y" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            if {[regexp {^sg13g2_buf} $master] && !$inverted
                && [string match scan_out* [[$output getNet] getName]]} { return $pin }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [$output getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend pending [list [$output getNet] [expr {!$inverted}]]
            }
        }
    }
    return NULL
}

set chain_links 0
foreach flop $new_registers {
    set neighbor [dict get $near_of $flop]
    foreach pin_name {RESET_B SCE} {
        set net [[$neighbor findITerm $pin_name] getNet]
        [$flop findITerm $pin_name] connect $net
        dict set touched [$net getName] 1
    }
    set successor [scan_successor $neighbor]
    if {$successor eq "NULL"} { error "no scan successor of [$neighbor getName]" }
    set chain_net [$successor getNet]
    $successor disconnect
    [$flop findITerm SCD] connect $chain_net
    $successor connect [[$flop findITerm Q] getNet]
    dict set touched [$chain_net getName] 1
    incr chain_links
}

# Each synchronizer's stages are linked together in its chain, first stage
# first and away from the chain's ends.
set sync_candidates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend sync_candidates $inst }
}
set sync_pairs [find_sync_pairs $sync_candidates]
set relinked   [relink_sync_pairs $sync_pairs]
foreach name $relinked { dict set touched $name 1 }

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell starts at the mean place of the cells that it connects, and
# the means are taken again a few times so that chains of new gates settle
# between their ends.
foreach inst $new_cells {
    if {[dict exists $near_of $inst]} {
        set place [[dict get $near_of $inst] getLocation]
    } elseif {[dict exists $tie_of $inst]} {
        set place [inst_center [dict get $tie_of $inst]]
    } else {
        set place {}
    }
    dict set places $inst $place
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $near_of $inst] || [dict exists $tie_of $inst]} { continue }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst} { continue }
                if {[dict exists $places $neighbor]} {
                    set place [dict get $places $neighbor]
                    if {$place eq {}} { continue }
                } else {
                    set place [inst_center $neighbor]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count > 0} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    set place [dict get $places $inst]
    if {$place eq {}} { error "[$inst getName] has no placed neighbor" }
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
}

# The mean places put the gates of one chain far apart where its ends are,
# so the new cells are then placed by the global placer, with every
# released cell held where it is.
proc hold_released {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {$inst in $::new_cells} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

set held [hold_released]
global_placement -incremental -density $eco_density
foreach inst $held { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Clock of the new registers
# ----------------------------------------------------------------------------

# The new registers hang in groups of at most eight on leaf buffers of their
# own. Each new leaf is driven from the net that drives the nearest leaf of
# the same clock, where that net has room under the fanout limit.
proc leaf_driver {flop} {
    # A neighbor behind an earlier change's delay chain is traced back
    # through the chain to its leaf buffer.
    set inst [[net_driver [[$flop findITerm CLK] getNet]] getInst]
    while {![string match clkbuf_leaf_* [$inst getName]]} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
        set driver [net_driver [$input getNet]]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
    }
    return $inst
}

set fanout_limit 8
set leaf_count 0
set new_leaf_cell sg13g2_buf_8
set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $new_registers]
for {set first 0} {$first < [llength $sorted]} {incr first $fanout_limit} {
    set group [lrange $sorted $first [expr {$first + $fanout_limit - 1}]]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
        set sum_x [expr {$sum_x + [lindex [$flop getLocation] 0]}]
        set sum_y [expr {$sum_y + [lindex [$flop getLocation] 1]}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]

    set reference_leaf [leaf_driver [dict get $near_of [lindex $group 0]]]
    set clock_suffix [regsub {^clkbuf_leaf_[0-9]+} [$reference_leaf getName] {}]
    set parent NULL
    set best_distance 0
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]]} { continue }
        set net [[$leaf findITerm A] getNet]
        if {[llength [$net getITerms]] - 1 >= $fanout_limit} { continue }
        if {[regsub {^clkbuf_leaf_[0-9]+} [$leaf getName] {}] ne $clock_suffix} { continue }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$parent eq "NULL" || $distance < $best_distance} {
            set parent $net
            set best_distance $distance
        }
    }
    if {$parent eq "NULL"} { error "no clock net with room beside [[lindex $group 0] getName]" }
    # A leaf of the neighbors' size gave 180 ps of clock slew at the typical
    # corner on eight new registers, over the limit of 150 ps.
    set buffer [odb::dbInst_create $block [master_of $new_leaf_cell] ${eco_name}_clkbuf_[incr leaf_count]]
    set leaf_net [odb::dbNet_create $block ${eco_name}_clknet_$leaf_count]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    foreach flop $group { [$flop findITerm CLK] connect $leaf_net }
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set touched [$parent getName] 1
    dict set touched [$leaf_net getName] 1
    puts $::report [format "%-26s %s, %.0f um away" "clock of new leaf $leaf_count" [$parent getName] \
        [expr {double($best_distance) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Later clock of the queue's entries
# ----------------------------------------------------------------------------

# The inputs of the queue's entries come from the end of admission, while
# their outputs reach the dealer's first stage with about 4 ns to spare.
# The entries on each leaf net are therefore moved behind a short chain of
# cells, which takes their clock later, and hold repair below pads the paths
# into them that then arrive too early. The entries have no reset, so they
# are no port registers, whose clock skew is bounded. The strip revision's
# entries lie farther from the admission logic, and take a longer chain.
# Entries that an earlier change already put behind such a chain keep it.
set entry_clock_cells [dict get {
    base  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4}
    strip {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4}
} $::env(VARIANT)]
set entry_pattern {u_run_builder.queue\\\[*}
set entry_leaves 0
if {[llength $entry_clock_cells] > 0} {
    set entry_groups {}
    foreach inst [$block getInsts] {
        if {![string match $entry_pattern [$inst getName]]} { continue }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
        if {[string match *_entry_clock_net_* [[$clock_pin getNet] getName]]} { continue }
        dict lappend entry_groups [[$clock_pin getNet] getName] $inst
    }
    set chain_cell 0
    dict for {leaf_name flops} $entry_groups {
        set source [$block findNet $leaf_name]
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            set sum_x [expr {$sum_x + [lindex [$flop getLocation] 0]}]
            set sum_y [expr {$sum_y + [lindex [$flop getLocation] 1]}]
        }
        foreach master_name $entry_clock_cells {
            set cell [odb::dbInst_create $block [master_of $master_name] ${eco_name}_entry_clock_[incr chain_cell]]
            set net [odb::dbNet_create $block ${eco_name}_entry_clock_net_$chain_cell]
            $net setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $net
            $cell setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
            $cell setPlacementStatus PLACED
            lappend new_cells $cell
            dict set touched [$source getName] 1
            dict set touched [$net getName] 1
            set source $net
        }
        foreach flop $flops {
            set clock_pin [$flop findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $source
        }
        incr entry_leaves
    }
}
puts $report [format "%-26s %8d" "entry clock leaves delayed" $entry_leaves]

# ----------------------------------------------------------------------------
# Released logic that the change leaves unread
# ----------------------------------------------------------------------------

# A released gate, buffer or tie cell whose outputs no longer reach a load
# is removed, and so, in turn, are the cells that fed only it.
proc unread {inst} {
    if {$inst in $::new_cells} { return 0 }
    set master [$inst getMaster]
    if {[$master isFiller] || [string match ${::spare_prefix}* [$inst getName]]} { return 0 }
    if {[regexp {^sg13g2_(s?df|dll|slgcp|decap|fill|antenna)} [$master getName]]} { return 0 }
    set outputs 0
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} { continue }
        incr outputs
        set net [$pin getNet]
        if {$net eq "NULL"} { continue }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return 0 }
    }
    return [expr {$outputs > 0}]
}

set removed_cells {}
set pending $released_loads
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}]} { continue }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {![unread $inst]} { continue }
    foreach pin [$inst getITerms] {
        set input [$pin getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} { continue }
        if {[$pin isInputSignal]} { lappend pending $input }
        dict set touched [$input getName] 1
    }
    lappend removed_cells [$inst getName]
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
        dict unset touched [$output getName]
        if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
        odb::dbNet_destroy $output
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Released cells that keep their size are locked, so that legalization
# finds free sites for new and resized cells and moves nothing else.
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} { continue }
        if {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} { continue }
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

legalize_new


set moved_new 0
foreach inst $new_cells {
    dict set touched_cells [$inst getName] 1
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

proc route_changes {label} {
    set destroyed 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $::report_dir/${label}_congestion.rpt
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $::report_dir/${label}_drc.rpt -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas $::diode_cell
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $::report_dir/${label}_drc.rpt -verbose 1
    }
    return $destroyed
}

set destroyed [route_changes $stage]

# ----------------------------------------------------------------------------
# Repair on the extraction of the routed change
# ----------------------------------------------------------------------------

# The new gates come from synthesis at its smallest sizes and now drive
# routed wires across the run builder. Slew, load, setup and hold are
# repaired on the extraction of the routed change, with the hold margin of
# the flow's second ECO round, and the changed nets are routed again.
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# and read the new paths about 0.08 ns slower than this stage's nominal
# extraction does, so the setup margin is 0.15 ns.
# Each round repairs on the extraction of the last routing and routes the
# repaired nets again, until setup holds at the slow corner with the
# round's margin or three rounds have run.
set repair_rounds    3
set eco_setup_margin 0.15
set eco_hold_margin  0.03

# The released reset trees and the cells of scan hops that end at a scan
# input or a scan output are held while the change repairs. Its repairs
# downsized them where this stage read slack that sign-off did not, and
# recovery from rst_pix_n and the path to scan_out[4] then missed. The
# flow's later rounds may size them again.
proc scan_hop_cell {inst} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
        set net [$pin getNet]
        if {[llength [$net getBTerms]] > 0} { return [string match scan_out* [$net getName]] }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            if {[[$load getMTerm] getName] eq "SCD"} { continue }
            if {[scan_hop_cell [$load getInst]]} { continue }
            return 0
        }
        return 1
    }
    return 0
}

set held_cells {}
foreach port $reset_ports {
    set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lappend held_cells [$input_buffer getName]
    foreach term [$input_buffer getITerms] {
        if {[$term isOutputSignal]} { lappend held_cells {*}[reset_buffers [$term getNet]] }
    }
}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} { continue }
    if {[scan_hop_cell $inst]} { lappend held_cells [$inst getName] }
}
set held_cells [lsort -unique $held_cells]
set_dont_touch [get_cells $held_cells]
puts $report [format "%-26s %8d" "reset and scan hop cells held" [llength $held_cells]]

# Repair settings, from the hook that make names
source $::env(ECO_SETTINGS_HOOK)

# Port budgets count from the register nearest the mean clock arrival, which
# the entries' later clock moves by about 30 ps. The constraints are
# therefore read again on each new extraction, as sign-off reads them on the
# final layout.
proc reload_timing {} {
    load_timing
    set_propagated_clock [all_clocks]
}

for {set round 1} {$round <= $repair_rounds} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    reload_timing
    report_corner_timing $report "before repair $round"
    if {[sta::worst_slack -max -corner slow] >= 0.0 && [sta::worst_slack -min -corner fast] >= 0.0} { break }

    set touched {}
    set before [cell_states]
    global_route -start_incremental
    hold_spare_flops
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    release_spare_flops
    legalize_new
    set after [cell_states]
    set repaired 0
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            incr repaired
            foreach net [lindex $state 3] { dict set touched $net 1 }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 3] { dict set touched $net 1 }
        }
    }
    puts $report [format "%-26s %8d" "cells changed in round $round" $repaired]
    incr destroyed [route_changes ${stage}_repair$round]
}

# Last repair of the routed change, by the router's own routed-timing
# repair, from the hook that make names
hold_spare_flops
source $::env(ECO_REPAIR_HOOK)
release_spare_flops
unset_dont_touch [get_cells $held_cells]

filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Report and writes
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/${stage}_final_drc.rpt
set drc [open $report_dir/${stage}_final_drc.rpt]
set router_markers [regexp -all {violation type} [read $drc]]
close $drc

# Cells against the start, fill aside
set added 0
set moved 0
set resized 0
set end_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
    dict set end_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} { incr added; continue }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $state 0]} { incr resized }
    if {[lrange $before 1 2] ne [lrange $state 1 2]} { incr moved }
}
set gone 0
dict for {name state} $start_cells {
    if {[string match sg13g2_fill_* [lindex $state 0]]} { continue }
    if {![dict exists $end_cells $name]} { incr gone }
}

set out [open $report_dir/${stage}_removed.txt w]
foreach name $removed_cells { puts $out $name }
close $out

puts $report [format "%-26s %8d" "new gates and ties" [expr {[llength $new_cells] - [llength $new_registers] - $leaf_count}]]
puts $report [format "%-26s %8d" "new registers" [llength $new_registers]]
puts $report [format "%-26s %8d" "new clock buffers" $leaf_count]
puts $report [format "%-26s %8d" "released pins rewired" $rewired]
puts $report [format "%-26s %8d" "scan chain links" $chain_links]
puts $report [format "%-26s %8d" "synchronizer nets relinked" [llength $relinked]]
puts $report [format "%-26s %8d" "released cells removed" [llength $removed_cells]]
puts $report [format "%-26s %8d" "cells added" $added]
puts $report [format "%-26s %8d" "cells removed" $gone]
puts $report [format "%-26s %8d" "released cells moved" $moved]
puts $report [format "%-26s %8d" "released cells resized" $resized]
puts $report [format "%-26s %8d" "wires destroyed" $destroyed]
puts $report [format "%-26s %8d" "router violations" $router_markers]
puts $report [format "%-26s %8d" "antennas" [check_antennas -report_file $report_dir/${stage}_antenna.rpt]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input to its scan output, and the
# table has the columns of the stitch stage's report, whose clocks it takes.
set chain_clocks {}
set source_report [open $::env(SCAN_REPORT)]
foreach line [split [read $source_report] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3 && [string is digit -strict [lindex $fields 0]]} {
        dict set chain_clocks [lindex $fields 0] [lindex $fields 1]
    }
}
close $source_report

set chain_table [open $report_dir/${stage}_scan.txt w]
puts $chain_table [format "%-6s %-8s %7s  %-44s %s" chain clock length "first flop" "last flop"]
set scan_flops 0
dict for {chain clock} $chain_clocks {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set first ""
    set last ""
    while {1} {
        set next [chain_next $net]
        if {$next eq "NULL"} { error "scan chain $chain ends after [expr {$last eq {} ? {its input} : $last}]" }
        if {[[$next getMTerm] getName] ne "SCD"} { break }
        set flop [$next getInst]
        if {$first eq ""} { set first [$flop getName] }
        set last [$flop getName]
        incr length
        if {$length > 20000} { error "scan chain $chain does not end" }
        set net [[$flop findITerm Q] getNet]
    }
    incr scan_flops $length
    puts $chain_table [format "%-6d %-8s %7d  %-44s %s" $chain $clock $length $first $last]
}
close $chain_table
puts $report [format "%-26s %8d" "flip-flops in scan chains" $scan_flops]
check_sync_pairs $sync_pairs

save_stage $stage

extract_parasitics -ext_model_file $rcx_rules -for_timing
reload_timing
write_spef $build_dir/$stage/$design.spef
report_corner_timing $report "after the change"
close $report
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_paths.txt
