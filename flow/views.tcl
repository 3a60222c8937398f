# ============================================================================
# views.tcl
# Hand-off views of the finished block, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set typ_libs [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $sram_cells {
    lappend typ_libs $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# The kit has one reference set of extraction rules, the nominal one. The
# slow and fast views take its result with the wire capacitance scaled as in
# the sign-off corners, and keep the nominal resistance.
array set corner_libs  [list slow $slow_libs typ $typ_libs fast $fast_libs]
array set corner_scale {slow 1.12 typ 1 fast 0.88}
if {![info exists corner_libs($corner)]} {
    error "unknown view corner $corner"
}

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $final_dir/$design.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# The abstract obstructs every layer that the block uses over its whole
# outline, TopMetal1 too, where it would cover the supply pins and keep the
# chip's TopVia2 off them. TopMetal1 holds only the supply straps, so its
# obstruction is cut down to the area that the pins leave free.
proc free_intervals {low high covered} {
    set free {}
    set at $low
    foreach interval [lsort -real -index 0 $covered] {
        lassign $interval from to
        if {$from > $at} { lappend free [list $at $from] }
        if {$to > $at} { set at $to }
    }
    if {$at < $high} { lappend free [list $at $high] }
    return $free
}

if {$corner eq "slow"} {
    set lef_file $views_dir/$design.lef
    set source [open $lef_file r]
    set lines [split [read $source] \n]
    close $source

    set pin_rects {}
    set pin ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} { continue }
        if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} { continue }
        if {$pin in {VDD VSS} && $layer eq "TopMetal1"
            && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend pin_rects [list $x0 $y0 $x1 $y1]
        }
    }
    if {[llength $pin_rects] == 0} { error "no TopMetal1 supply pins in $lef_file" }

    # Columns between the straps are obstructed whole, and each strap's
    # column where its pins leave a gap.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set columns {}
    foreach rect $pin_rects {
        lappend columns [list [lindex $rect 0] [lindex $rect 2]]
    }
    set obstructions {}
    foreach gap [free_intervals 0 $width $columns] {
        lappend obstructions [list [lindex $gap 0] 0 [lindex $gap 1] $height]
    }
    foreach column [lsort -unique $columns] {
        lassign $column x0 x1
        set spans {}
        foreach rect $pin_rects {
            if {[lindex $rect 0] == $x0 && [lindex $rect 2] == $x1} {
                lappend spans [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        foreach gap [free_intervals 0 $height $spans] {
            lappend obstructions [list $x0 [lindex $gap 0] $x1 [lindex $gap 1]]
        }
    }

    set target [open $lef_file w]
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
            if {$skip} {
                puts $target $line
                foreach box $obstructions {
                    puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
                }
                continue
            }
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
        if {$skip} { continue }
        puts $target $line
    }
    close $target
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set nominal_spef $views_dir/${design}_$corner.nominal.spef
set spef         $views_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $nominal_spef

set source [open $nominal_spef r]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $corner_scale($corner)}] $unit"
        set scaled 1
    }
    puts $target $line
}
close $source
close $target
if {!$scaled} {
    error "no *C_UNIT line in $nominal_spef"
}
file delete $nominal_spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The view's constraints leave out the driving cells, which would otherwise
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
