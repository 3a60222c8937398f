# ============================================================================
# check_clocks.tcl
# Clock skew, insertion delay and macro clock order
# ============================================================================

if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/zsc }
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file build/zsc/base/final/zsc.def
if {![file exists $def_file]} { set def_file $build_dir/cts/zsc.def }
if {[info exists ::env(DEF_FILE)]} { set def_file $::env(DEF_FILE) }

set sdc_file constraints/zsc_func.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }

set failures {}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

read_views
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A tree is taken to exist when no clock port drives more than a few loads.
foreach clock_port {clk_pix clk_ahb} {
    set loads [llength [[$block findNet $clock_port] getITerms]]
    if {$loads > 8} {
        lappend failures "$clock_port drives $loads pins, so there is no clock tree"
    }
}
if {[llength $failures] > 0} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}

# Routed wires are extracted, a tree that is only placed is estimated. The
# extraction goes through a SPEF file, because not every timer reads it
# straight from the extractor.
set routed [expr {[[$block findNet clk_pix] getWire] ne "NULL"}]
if {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $rcx_rules
    file mkdir $build_dir/checks
    write_spef $build_dir/checks/clocks.spef
    read_spef $build_dir/checks/clocks.spef
} else {
    source $rc_file
    estimate_parasitics -placement
}
puts "design      $def_file"
puts "parasitics  [expr {$routed ? {extracted} : {estimated from placement}}]"

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock
# ----------------------------------------------------------------------------

set clock_pins [all_registers -clock_pins]
set register_clock [dict create]

foreach pin $clock_pins {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

puts ""
puts [format "%-8s %9s %10s %10s %10s %9s" clock registers "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin $clock_pins {
        if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$name reaches no register"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-8s %9d %10.3f %10.3f %10.3f %9.3f" $name [llength $arrivals] \
        [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

puts ""
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# Each net that drives register clock pins, with its fanout, the span of
# its loads and the slowest edge at them. The five slowest are listed.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
            && [string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
            lappend sinks $term
        }
    }
    if {[llength $sinks] == 0} { continue }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set slowest 0.0
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        set pin [get_pins [[$term getInst] getName]/CLK]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    lappend leaves [list [$net getName] [llength $sinks] $span $slowest]
}
puts ""
puts [format "%-40s %7s %12s %12s" "leaf net, slowest five" fanout "span um" "slew ns"]
foreach leaf [lrange [lsort -real -decreasing -index 3 $leaves] 0 4] {
    puts [format "%-40s %7d %12.1f %12.3f" {*}$leaf]
}
set widest [lindex [lsort -real -decreasing -index 2 $leaves] 0]
puts [format "%-40s %7d %12.1f %12.3f" "widest: [lindex $widest 0]" {*}[lrange $widest 1 end]]

# ----------------------------------------------------------------------------
# Macro clock against read data capture
# ----------------------------------------------------------------------------

# The read path leaves no room for skew, so the capture register of every
# read bit must not receive the clock before the macro's read clock does.
# Buffers and inverter pairs that repair put on a read bit are followed to
# its register.
proc capture_pins {pin depth} {
    set found {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $::register_clock [get_full_name $cell]]} {
            lappend found $load
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[capture_pins $output [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

puts ""
puts [format "%-34s %10s %12s %10s %10s %9s" macro "B_CLK ns" "capture ns" "skew ns" "slack ns" buffered]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
    set macro_name [get_full_name $macro]
    set macro_arrival [get_property [get_pins $macro_name/B_CLK] arrival_max_rise]
    set earliest ""
    set worst_slack ""
    set captures 0
    set buffered 0

    foreach data_pin [get_pins $macro_name/B_DOUT*] {
        if {[llength [capture_pins $data_pin 0]] == 0} { incr buffered }
        foreach endpoint [capture_pins $data_pin 4] {
            set register [get_full_name [get_cells -of_objects $endpoint]]
            incr captures
            set arrival [get_property [dict get $register_clock $register] arrival_max_rise]
            set slack [get_property $endpoint slack_max]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
        }
    }

    if {$captures == 0} {
        lappend failures "$macro_name has no capture register"
        continue
    }
    set skew [expr {$earliest - $macro_arrival}]
    puts [format "%-34s %10.3f %12.3f %10.3f %10.3f %9d" $macro_name $macro_arrival $earliest $skew \
        $worst_slack $buffered]
    if {$skew < 0.0} {
        lappend failures [format "%s capture clock leads B_CLK by %.3f ns" $macro_name [expr {-$skew}]]
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
    puts "clock check failed"
    exit 1
}
puts "clock check passed"
