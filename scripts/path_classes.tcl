# ============================================================================
# path_classes.tcl
# Worst path of every endpoint near the limit
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file  $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_file  $::env(SDC_FILE)
set out_file  $::env(OUT_FILE)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 1.0}]

# Sign-off reads the flow platform's copy of the cell Liberty, an earlier
# release than the kit's that the flow reads, so the classes can be taken
# with either.
set cell_liberty [expr {[info exists ::env(CELL_LIBERTY)] ? $::env(CELL_LIBERTY) : [lindex $slow_libs 0]}]

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach lef $lef_files { read_lef $lef }
foreach lib [list $cell_liberty {*}[lrange $slow_libs 1 end]] { read_liberty $lib }
read_def $def_file

# The extraction names hierarchy with its own divider, which the timer must
# know, or the nets below a module stay without parasitics.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set out [open $out_file w]
puts $out "check\tslack_ns\tstartpoint\tendpoint\tend_clock"
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $slack_max] {
        set start [sta::get_full_name [sta::get_property $end startpoint]]
        set pin   [sta::get_full_name [[$end vertex] pin]]
        set kind  $check
        if {[$end is_check] && [string match "*RESET_B" $pin]} {
            set kind [expr {$side eq "max" ? "recovery" : "removal"}]
        }
        set clock [sta::get_name [$end target_clk]]
        puts $out [format "%s\t%.4f\t%s\t%s\t%s" $kind [expr {[$end slack] * 1e9}] $start $pin $clock]
    }
}
close $out

# ----------------------------------------------------------------------------
# Macro paths in full
# ----------------------------------------------------------------------------

# The worst read of each macro group, and the worst setup into each macro
# type's pins, with the clock arrivals at both ends.
set groups {
    "run buffer"   u_packer/u_rb_*/u_mem
    "index tables" u_index_builder/u_idx_*/u_mem
    "line buffers" u_threshold/u_lb*/u_mem
}
set paths_file [file rootname $out_file].paths.txt
file delete $paths_file
foreach {label pattern} $groups {
    report_checks -path_delay max -from [get_pins $pattern/B_CLK] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_file
    report_checks -path_delay max -to [get_pins $pattern/*] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_file
}
