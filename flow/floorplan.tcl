# ============================================================================
# floorplan.tcl
# Outline, rows, tracks and macro columns
# ============================================================================

set die_width        2963.52
set die_height       1350.0
set core_margin      10.0
set west_strip       50.0
set threshold_band   270.0
set trim_band        130.0
set lb_channel       80.0
set idx_channel      100.0
set rb_channel       125.0
set back_gap         20.0
set trim_stage_room  150.0
set trim_density     20.0
set mouth_length     60.0
set mouth_density    30.0
set rb_mouth_length  40.0
set rb_mouth_density 50.0
set rb_edge_room     10.0

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set sites   [expr {int(($die_width - $core_margin - $core_x0) / $site_width)}]
set rows    [expr {int(($die_height - $core_margin - $core_y0) / $row_height)}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
array set macro {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    if {[regexp {^u_(threshold|index_builder|packer)[./](u_(lb1|lb2|idx|rb)_[0-3])[./]u_mem$} \
            [$inst getName] -> unit key]} {
        set macro($key) $inst
    }
}
set expected {u_lb1_0 u_lb1_1 u_lb1_2 u_lb1_3 u_lb2_0 u_lb2_1 u_lb2_2 u_lb2_3
              u_idx_0 u_idx_1 u_rb_0 u_rb_1 u_rb_2 u_rb_3}
foreach key $expected {
    if {![info exists macro($key)]} { error "macro $key not found in the netlist" }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc on_grid {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Edge of the cell, north or south, that holds the signal pins, from the
# pin shapes of its LEF view.
proc pin_edge {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    return [expr {$sum / $count < [$master getHeight] / 2.0 ? "south" : "north"}]
}

# Each pair puts its pin edges face to face across the channel, so the lower
# macro of a pair is mirrored (MX) when the pins lie on the south edge of the
# cell, and the upper one otherwise. Columns are stacked from the north edge
# of the core down, with the given channel width inside each pair.
proc place_column {keys channels x} {
    set top $::core_y1
    set gap 0.0
    set index 0
    foreach key $keys {
        set master [$::macro($key) getMaster]
        lassign [macro_size $::macro($key)] width height
        set upper [expr {$index % 2 == 0}]
        set south_pins [expr {[pin_edge $master] eq "south"}]
        set orient [expr {$upper == $south_pins ? "R0" : "MX"}]
        set y [on_grid [expr {$top - $gap - $height}] $::track_y_pitch]
        place_macro -macro_name [$::macro($key) getName] -location [list $x $y] -orientation $orient -exact
        if {!$upper} {
            lappend ::channel_boxes [list $x [expr {$y + $height}] [expr {$x + $width}] $top]
        }
        set top $y
        set gap [expr {$upper ? [lindex $channels [expr {$index / 2}]] : $::back_gap}]
        incr index
    }
    return [expr {$x + $width}]
}

set channel_boxes {}

# The index tables sit under line buffer 1, so that the free area under
# line buffer 2 lies on the way from the threshold band to the run buffer
# channels and takes the run builder whole.
set west_x   [on_grid [expr {$core_x0 + $west_strip}] $site_width]
set west_end [place_column {u_lb1_3 u_lb1_2 u_lb1_1 u_lb1_0 u_idx_1 u_idx_0} \
    [list $lb_channel $lb_channel $idx_channel] $west_x]

set middle_x   [expr {ceil(($west_end + $threshold_band) / $site_width) * $site_width}]
set middle_end [place_column {u_lb2_3 u_lb2_2 u_lb2_1 u_lb2_0} \
    [list $lb_channel $lb_channel] $middle_x]

set east_x   [expr {ceil(($middle_end + $trim_band) / $site_width) * $site_width}]
set east_end [place_column {u_rb_3 u_rb_2 u_rb_1 u_rb_0} \
    [list $rb_channel $rb_channel] $east_x]

foreach key $expected {
    $macro($key) setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every signal of a pair passes the two ends of its channel, where global
# route overflowed with the ends packed full, so cells are thinned there too.
proc thin_out {x0 y0 x1 y1 density} {
    set dbu [$::block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $density
}

# The run buffer channels open east into the packer band, whose cells fill
# them up to that end. Thinned to 30%, the end left the cells crowded
# against its edge, where global route overflowed, so those two ends are
# thinned less and over a shorter length.
set rb_channels [lrange $channel_boxes end-1 end]
foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    thin_out [expr {$x0 - $macro_halo}] $y0 [expr {$x0 + $mouth_length}] $y1 $mouth_density
    if {$box in $rb_channels} {
        thin_out [expr {$x1 - $rb_mouth_length}] $y0 [expr {$x1 + $macro_halo}] $y1 $rb_mouth_density
    } else {
        thin_out [expr {$x1 - $mouth_length}] $y0 [expr {$x1 + $macro_halo}] $y1 $mouth_density
    }
}

# The channels' signals and the clock trunks turn north and south along the
# run buffer column's east edge, where global route overflowed by a track
# with the packer's cells up against the halo. A strip 10 um wide beyond
# the halo is kept free of cells, so that those tracks carry no pins.
thin_out [expr {$east_end + $macro_halo}] $core_y0 [expr {$east_end + $macro_halo + $rb_edge_room}] $core_y1 0.0

# ----------------------------------------------------------------------------
# Trim band
# ----------------------------------------------------------------------------

# The band's vertical tracks are kept for the trim bus and for traffic
# between the channels, so cells are thinned out along it. Its two ends stay
# open for the register stages by the south and north pins.
thin_out $middle_end [expr {$core_y0 + $trim_stage_room}] $east_x [expr {$core_y1 - $trim_stage_room}] $trim_density

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-24s %9.2f x %8.2f um" die $die_width $die_height]
puts $report [format "%-24s %9.2f x %8.2f um at (%.2f, %.2f)" core \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
puts $report [format "%-24s %9.2f um" "west strip" [expr {$west_x - $core_x0}]]
puts $report [format "%-24s %9.2f um" "threshold band" [expr {$middle_x - $west_end}]]
puts $report [format "%-24s %9.2f um" "trim band" [expr {$east_x - $middle_end}]]
puts $report [format "%-24s %9.2f um" "packer band" [expr {$core_x1 - $east_end}]]
puts $report [format "%-24s %9.2f um" "line buffer channels" $lb_channel]
puts $report [format "%-24s %9.2f um" "index channel" $idx_channel]
puts $report [format "%-24s %9.2f um" "run buffer channels" $rb_channel]
foreach key $expected {
    set box [$macro($key) getBBox]
    puts $report [format "%-24s %-4s %9.2f %9.2f %9.2f %9.2f" $key [$macro($key) getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage floorplan
