# ============================================================================
# check_place.tcl
# Constraints, macros and supplies of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage place

set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC must find something, so a renamed port or
# register cannot leave a constraint behind without notice. A query that
# asks to be quiet is one that may find nothing by design.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::failures "QUERY $args matches nothing"
        }
        return $found
    }]
}

read_sdc $::env(SDC_FILE)

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::checked_$query ::$query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

source $rc_file
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "timing setup: $setup_report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

if {[llength $macros] != 14} {
    lappend failures "[llength $macros] macros instead of 14"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "[expr {$open_supplies - 5}] more supply pins are not on a supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

file mkdir $report_dir
set report [open $report_dir/check_place.txt w]
if {[llength $failures] == 0} {
    puts $report "placement checks passed: constraints, endpoints, [llength $macros] macros, supplies"
} else {
    foreach failure $failures { puts $report "FAIL $failure" }
}
close $report

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
