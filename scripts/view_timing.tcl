# ============================================================================
# view_timing.tcl
# Port timing of a timing view or of the flat block
# ============================================================================

set side     $::env(VIEW_SIDE)
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)
set report   $::env(VIEW_REPORT)

if {$side ni {chip flat}} { error "VIEW_SIDE $side is neither chip nor flat" }
if {$corner ni {slow typ fast}} { error "VIEW_CORNER $corner is no view corner" }

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner_libs(slow) $slow_libs
set corner_libs(fast) $fast_libs
set corner_libs(typ)  [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $sram_cells {
    lappend corner_libs(typ) $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# Some reports reach a file, not a variable.
proc report_text {command} {
    set file [file rootname $::report].part.txt
    sta::redirect_file_begin $file
    set status [catch {{*}$command} result]
    sta::redirect_file_end
    if {$status} { error $result }
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    return $text
}

set failures {}

# ----------------------------------------------------------------------------
# Chip stand-in
# ----------------------------------------------------------------------------

if {$side eq "chip"} {
    set model $views/${design}_$corner.lib
    if {[info exists ::env(VIEW_MODEL)]} { set model $::env(VIEW_MODEL) }

    read_lef [lindex $lef_files 0]
    read_lef $views/$design.lef
    read_liberty $model
    read_verilog $::env(CHIP_NETLIST)
    link_design ${design}_chip
    read_sdc $::env(CHIP_SDC)

    # The chip times the model with the block's own derate, which the
    # stand-in's constraints from the limits do not carry.
    set_timing_derate -early [expr {1.0 - $timing_derate}] -cell_delay -net_delay
    set_timing_derate -late  [expr {1.0 + $timing_derate}] -cell_delay -net_delay

    # Pins of the abstract against the ports of the model
    set master [[ord::get_db] findMaster $design]
    set model_cell [lindex [get_lib_cells */$design] 0]
    set abstract_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} { continue }
        lappend abstract_pins [$term getName]
        if {[$model_cell find_liberty_port [$term getName]] eq "NULL"} {
            lappend failures "abstract pin [$term getName] has no port in the model"
        }
    }
    foreach port [get_ports *] {
        if {[get_name $port] ni $abstract_pins} {
            lappend failures "model port [get_name $port] has no pin in the abstract"
        }
    }
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

# The final netlist is read rather than the DEF. The SPEF reader does not
# find the flat names that hold a '/' in a design read from DEF, and left
# half of the drivers without parasitics there.
#
# The budgets are counted from the clock edge at the block's clock pin, as
# at the chip. With no tree declared built, the block's constraints give
# each port delay against the bare clock.
if {$side eq "flat"} {
    foreach lef $lef_files { read_lef $lef }
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_verilog $::env(FINAL_DIR)/$design.v
    link_design $design
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$corner.spef

    # Only drivers of nets without a load may lack parasitics: spare cells
    # and unused macro outputs.
    set text [report_text {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        lappend failures "no count in the parasitic annotation report"
        set count -
    }
    set loaded 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} { continue }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend failures "unread line in the parasitic annotation report: $name"
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
        }
    }
    puts "$count drivers without parasitics, $loaded of them with loads"
    if {$loaded > 0} {
        lappend failures "$loaded drivers with loads have no parasitics in ${design}_$corner.spef"
    }
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# For an input, the setup requirement is the time that data must reach the
# pin ahead of the clock edge at the block's clock pin, and the hold
# requirement the time that it must stay after it. For an output, the
# arrivals are counted from that edge. Uncertainty is left out of all four.
proc ns {value} { format "%.4f" [expr {$value * 1e9}] }

proc port_figures {port direction} {
    set clocks {}
    set figures {}
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max]
    } else {
        set ends [find_timing_paths -to $port -path_delay min_max]
    }
    foreach end $ends {
        set path [$end path]
        set key [$end min_max]
        lappend clocks [get_name [$end target_clk]]
        if {$direction eq "input"} {
            # Recovery and removal of the resets count as setup and hold.
            set inside [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            if {$key eq "max"} {
                set value [expr {$inside + [$end margin] - [$end target_clk_delay]}]
            } else {
                set value [expr {[$end margin] + [$end target_clk_delay] - $inside}]
            }
            set worse max
        } else {
            set value [$end data_arrival_time]
            set worse $key
        }
        if {[dict exists $figures $key]} {
            lassign [dict get $figures $key] known slack
            set value [expr {$worse eq "max" ? max($value, $known) : min($value, $known)}]
            set slack [expr {min($slack, [$end slack])}]
        } else {
            set slack [$end slack]
        }
        dict set figures $key [list $value $slack]
    }
    set line [list [join [lsort -unique $clocks] ,]]
    foreach key {max min} {
        if {[dict exists $figures $key]} {
            lassign [dict get $figures $key] value slack
            lappend line [ns $value] [ns $slack]
        } else {
            lappend line - -
        }
    }
    return $line
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "side    $side"
puts $out "corner  $corner"
puts $out "period  $::env(PIX_PERIOD)"

set clock_ports {}
foreach clock [all_clocks] {
    puts $out [format "clock %s %.4f" [get_name $clock] [get_property $clock period]]
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

foreach name [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} { continue }
    if {$name in $clock_ports} {
        puts $out "clock_port $name"
        continue
    }
    set figures [port_figures $port $direction]
    if {[lindex $figures 0] eq ""} {
        puts $out "untimed $name $direction"
    } else {
        puts $out [concat $direction $name $figures]
    }
}

# Insertion delay of each clock as the model gives it, rise to rise, and the
# minimum period of its pin, which the model takes from the block's own
# register paths. The report of the check types gives only the worst pin.
if {$side eq "chip"} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set text [report_text [list report_clock_latency -include_internal_latency -digits 4 -clock $clock]]
        if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $text -> early late]} {
            lappend failures "no insertion delay of $name in the clock latency report"
            continue
        }
        puts $out [format "insertion %s %.4f %.4f" $name $early $late]
    }

    set text [report_text [list sta::report_min_period_checks NULL [llength [all_clocks]] 0 1 [sta::scenes]]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pattern [format {Pin: \S+/%s\n\s*[\d.]+\s+period\n\s*-([\d.]+)\s+min period} $name]
        if {![regexp $pattern $text -> minimum]} {
            lappend failures "no minimum period of $name in the check report"
            continue
        }
        puts $out [format "min_period %s %.2f" $name $minimum]
    }
}

foreach failure $failures { puts $out "fail $failure" }
puts $out "end"
close $out
