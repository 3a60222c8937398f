# ============================================================================
# place.tcl
# Global placement, repair at the slow corner, legalization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set place_density 0.70

load_stage pdn
load_timing
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard-cell area over the core area that the macros and their halos
# leave free, halos clipped to the core.
proc free_area {} {
    set core [$::block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]
    set halo [expr {round($::macro_halo * $::dbu)}]
    set free [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x0 [expr {max($cx0, [$box xMin] - $halo)}]
        set y0 [expr {max($cy0, [$box yMin] - $halo)}]
        set x1 [expr {min($cx1, [$box xMax] + $halo)}]
        set y1 [expr {min($cy1, [$box yMax] + $halo)}]
        set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    }
    return [expr {$free / $::dbu / $::dbu}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $::dbu / $::dbu}]
}

proc utilization_line {label} {
    set cells [cell_area]
    set free  [free_area]
    set line [format "%-22s cells %10.0f um2  free %10.0f um2  utilization %5.1f %%" \
        $label $cells $free [expr {100.0 * $cells / $free}]]
    puts $line
    return $line
}

file mkdir $report_dir
set report [open $report_dir/place.txt w]
puts $report [utilization_line "start of placement"]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each tied pin gets a tie cell of its own before placement, which then
# places the two together, so that no constant net spans the block and no
# repair buffers one: the sign-off timer reads slew on such nets, the flow's
# does not.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
build_reset_trees
repair_design
repair_timing -setup
puts $report [utilization_line "after repair"]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts $report [format "%-22s wns %8.3f ns  tns %10.3f ns" "placed, slow corner" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report

save_stage place
