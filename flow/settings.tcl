# ============================================================================
# settings.tcl
# Kit views and settings shared by the layout stages
# ============================================================================

set design        zsc
set build_dir     $::env(BUILD_DIR)
set report_dir    $build_dir/reports

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir      $kit_dir/sg13g2_stdcell
set sram_dir      $kit_dir/sg13g2_sram
set sram_cells    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# The technology and cell views of OpenROAD-flow-scripts' platform, which
# the sign-off tools also read, so that every via of the layout is theirs.
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_files     [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set slow_libs     [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $sram_cells {
    lappend lef_files $sram_dir/lef/$cell.lef
    lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

# Wire values correlated for this kit by OpenROAD-flow-scripts
set rc_file       $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set site          CoreSite
set dont_use      {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# ----------------------------------------------------------------------------
# Grid, halo, layers
# ----------------------------------------------------------------------------

# Track pitches follow the cell grid (0.48 um sites, 3.78 um rows of nine
# 0.42 um steps), not the layers' own pitches, so that pins sit on tracks.
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}

set macro_halo    10.0
set signal_layers Metal2-Metal5
set timing_derate 0.05

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells for metal-only fixes, laid out in rows about
# 20 um long. Their inputs are tied low, the flops' clock and reset too, so
# that a spare flop sits in reset and no clock tree reaches it.
set spare_prefix       spare_
set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8
set spare_cluster_span 20.0

# Repair sized unloaded spare flops down in the strip revision, so they are
# held while repair runs and released afterwards, before any clock tree is
# built, since the tree builder stops at a held flop.
proc hold_spare_flops {} {
    set ::held_spare_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend ::held_spare_flops $inst
            $inst setDoNotTouch 1
        }
    }
}

proc release_spare_flops {} {
    foreach inst $::held_spare_flops { $inst setDoNotTouch 0 }
    set ::held_spare_flops {}
}

# Cells of a cluster from flow/spare_cells.txt, as name, master and kind
proc read_spare_mix {} {
    set mix {}
    set cells_file [open flow/spare_cells.txt]
    while {[gets $cells_file line] >= 0} {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} { continue }
        lassign $line name master kind
        lappend mix $name $master [expr {$kind eq "" ? "all" : $kind}]
    }
    close $cells_file
    return $mix
}

# A cluster's cells are laid out in rows centred on its site and held
# there, and the design's cells are legalized around them. Legalized
# together, a cluster in a full area was spread over 40 um.
proc place_spare_cluster {members x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set site_width [expr {round(0.48 * $dbu)}]
    set row_height [expr {round(3.78 * $dbu)}]
    set span       [expr {round($::spare_cluster_span * $dbu)}]

    set origin_x [expr {round($x * $dbu) - $span / 2}]
    set origin_y [expr {[$core yMin] + round((round($y * $dbu) - [$core yMin]) / double($row_height)) * $row_height}]
    set total 0
    foreach inst $members { incr total [[$inst getMaster] getWidth] }
    set row [expr {-(int(ceil(double($total) / $span)) / 2)}]
    set cursor_x $origin_x
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $origin_x + $span} {
            set cursor_x $origin_x
            incr row
        }
        set cell_x [expr {[$core xMin] + round(($cursor_x - [$core xMin]) / double($site_width)) * $site_width}]
        set cell_y [expr {$origin_y + $row * $row_height}]
        set orient ""
        foreach site_row [$block getRows] {
            set box [$site_row getBBox]
            if {[$box yMin] == $cell_y && [$box xMin] <= $cell_x && $cell_x + $width <= [$box xMax]} {
                set orient [$site_row getOrient]
            }
        }
        if {$orient eq ""} { error "no row at ($cell_x, $cell_y) for [$inst getName]" }
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set cursor_x [expr {$cursor_x + $width}]
    }
}

# ----------------------------------------------------------------------------
# Stage database helpers
# ----------------------------------------------------------------------------

proc read_views {} {
    foreach lef $::lef_files { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage/$::design.odb
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
    write_verilog $::build_dir/$stage/$::design.v
}

proc load_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::rc_file
    set_timing_derate -early [expr {1.0 - $::timing_derate}]
    set_timing_derate -late  [expr {1.0 + $::timing_derate}]
    set_dont_use $::dont_use
}

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

set fast_libs     [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
    lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

# Leaf clusters: eight sinks within 60 um, and a slow-corner slew aim at
# the register clock pins that keeps the typical corner under 150 ps.
set cts_cluster      8
set cts_cluster_span 60.0
set cts_sink_slew    0.20
set hold_margin   0.1

set fill_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells go in before detailed routing, which then routes around them.
# Their capacitance at 1.2 V and 25 C comes from the deck in
# scripts/decap_cap.sp. The target is the capacitance that the block
# switches in one clock cycle at the workload's power (section 11 of the
# specification).
set decap_cells   {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target  630.0
set diode_cell    sg13g2_antennanp
set rcx_rules     $platform_dir/rcx_patterns.rules

proc load_stage_corners {stage} {
    define_corners slow fast
    foreach lef $::lef_files { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $::build_dir/$stage/$::design.odb
}

proc report_corner_timing {channel label} {
    foreach corner {slow fast} {
        puts $channel [format "%-22s %-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f ns" \
            $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# ----------------------------------------------------------------------------
# Fill and macro inputs
# ----------------------------------------------------------------------------

# Fill cells alone are removed for an ECO. Decap cells stay where the
# router has routed around them.
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Hold repair puts delay cells in front of SRAM inputs, whose slow edges
# then break the macros' slew limit. Each such input gets a buffer of its
# own after hold repair, which adds delay and sharpens the edge.
set macro_input_buffer sg13g2_buf_2

proc drive_macro_inputs {} {
    set inserted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} { continue }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { continue }
            if {![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} { continue }
            set pin "[$inst getName]/[[$term getMTerm] getName]"
            insert_buffer -buffer_cell $::macro_input_buffer -load_pins [get_pins $pin] \
                -buffer_name macro_input -net_name macro_input
            incr inserted
        }
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Each reset reaches its registers from the port's input buffer through a
# balanced tree that the clock tree builder makes on the reset net, so that
# recovery and removal see arrivals as even as the clock's. Left to repair,
# the distribution grew into chains of up to 30 buffers, which hold repair
# then slowed for removal and setup repair split again for recovery. The
# buffers below the input buffer are removed first, and the clocks are
# left ideal again afterwards.
set reset_ports {rst_pix_n rst_ahb_n}

proc reset_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} { continue }
        set inst [$term getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { continue }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend found {*}[reset_buffers [$output getNet]] }
        }
    }
    return $found
}

proc build_reset_trees {} {
    set block [ord::get_db_block]
    foreach port $::reset_ports {
        set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
        foreach term [$input_buffer getITerms] {
            if {[$term isOutputSignal]} { set reset_net [$term getNet] }
        }
        set names [reset_buffers $reset_net]
        if {[llength $names] > 0} { remove_buffers {*}$names }
        clock_tree_synthesis -clk_nets [list [$reset_net getName]] -sink_clustering_size $::cts_cluster
    }
    unset_propagated_clock [all_clocks]
}
