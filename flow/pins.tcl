# ============================================================================
# pins.tcl
# Port pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set pin_clear_east 250.0

load_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core  [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Column edges from the macros
# ----------------------------------------------------------------------------

proc column_span {pattern} {
    set x0 1e9
    set x1 -1e9
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} { continue }
        set box [$inst getBBox]
        set x0 [expr {min($x0, double([$box xMin]) / $::dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $::dbu)}]
    }
    return [list $x0 $x1]
}

lassign [column_span {u_(lb1|idx)_[0-3][./]u_mem$}] west_x0 west_x1
lassign [column_span {u_lb2_[0-3][./]u_mem$}] middle_x0 middle_x1
lassign [column_span {u_rb_[0-3][./]u_mem$}] east_x0 east_x1

# ----------------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Pins are spread evenly between two points of an edge, alternating between
# the layers given, each on a track of its layer.
proc spread_pins {names edge from to layers} {
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0.0 [on_track $along $::track_y_pitch]] }
            east  { set location [list $::die_x1 [on_track $along $::track_y_pitch]] }
            south { set location [list [on_track $along $::track_x_pitch] 0.0] }
            north { set location [list [on_track $along $::track_x_pitch] $::die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# West edge: pixel stream
# ----------------------------------------------------------------------------

set pixel_pins [concat px_valid px_sof px_sor [bus px_pulse_id 16] [bus px_data 128]]
spread_pins $pixel_pins west [expr {$core_y0 + 5.0}] [expr {$core_y1 - 5.0}] $pin_hor_layers

# ----------------------------------------------------------------------------
# East edge: lanes
# ----------------------------------------------------------------------------

# Lane k keeps its data, valid and ready together, lane 0 to the south,
# over the height of the run buffer column.
set lane_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend lane_pins "ln_data\[[expr {16 * $lane + $bit}]\]"
    }
    lappend lane_pins "ln_valid\[$lane\]" "ln_ready\[$lane\]"
}
spread_pins $lane_pins east 200.0 [expr {$core_y1 - 60.0}] $pin_hor_layers

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set pulse_pins [concat pt_valid [bus pt_pulse_id 16]]
spread_pins $pulse_pins south [expr {$west_x0 + 40.0}] [expr {$west_x0 + 360.0}] $pin_ver_layers

set control_pins [concat clk_pix rst_pix_n scan_en [bus scan_in 8] [bus scan_out 8] rst_ahb_n clk_ahb]
spread_pins $control_pins south [expr {$west_x1 - 200.0}] [expr {$middle_x0 - 20.0}] $pin_ver_layers

set ahb_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_hburst 3] [bus ahb_hprot 4] ahb_hmastlock ahb_hready [bus ahb_hwdata 32] \
    [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
spread_pins $ahb_pins south [expr {$middle_x0 + 20.0}] [expr {$middle_x1 - 20.0}] $pin_ver_layers

# ----------------------------------------------------------------------------
# Trim bus, straight across the trim band
# ----------------------------------------------------------------------------

set trim_x0 [expr {$middle_x1 + $macro_halo + 2.0}]
set trim_x1 [expr {$east_x0 - $macro_halo - 2.0}]
spread_pins [bus trim_in 96]  south $trim_x0 $trim_x1 $pin_ver_layers
spread_pins [bus trim_out 96] north $trim_x0 $trim_x1 $pin_ver_layers

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set east_limit [expr {$die_x1 - $pin_clear_east}]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} { continue }
    set pin [lindex [$port getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no pin"
    }
    set box [$pin getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set on_north_south [expr {$y < 1.0 || $y > $die_y1 - 1.0}]
    if {$on_north_south && $x > $east_limit} {
        error "port [$port getName] lies in the eastern $pin_clear_east um of the north or south edge"
    }
}

save_stage pins
