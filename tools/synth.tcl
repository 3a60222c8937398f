# ============================================================================
# synth.tcl
# Synthesis of the zsc block at the slow corner
# ============================================================================

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The first Liberty file sets the units, so the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wires come from the library's wire load
# model, which grossly overstates them on a block of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The kit has no flop without a reset pin, so every register without a reset
# ties RESET_B high. The tied pins stay on plain tie nets, which layout splits
# into a tie cell beside each pin: buffers shared behind one tie cell gave
# constant nets across the block whose slew broke the limit.
set_tie_cells

# Scan flops are swapped in after the floorplan, so the mapping must not use
# their multiplexers for plain enables.
set_dont_use {sg13g2_sdf*}

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, also the
# constant and duplicated ones, so that the equivalence check and the sign-off
# comparison against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units that hold macros stay modules, so that the macro instances get
# the hierarchical names that the floorplan looks up. A flat netlist would
# carry them as escaped names, which the database does not find by path.
set macros {
    u_threshold/u_lb1_0/u_mem       u_threshold/u_lb1_1/u_mem
    u_threshold/u_lb1_2/u_mem       u_threshold/u_lb1_3/u_mem
    u_threshold/u_lb2_0/u_mem       u_threshold/u_lb2_1/u_mem
    u_threshold/u_lb2_2/u_mem       u_threshold/u_lb2_3/u_mem
    u_packer/u_rb_0/u_mem           u_packer/u_rb_1/u_mem
    u_packer/u_rb_2/u_mem           u_packer/u_rb_3/u_mem
    u_index_builder/u_idx_0/u_mem   u_index_builder/u_idx_1/u_mem
}
set_keep_hierarchy -as_named $macros

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top zsc {*}$sources
link_design

# An always-enabled clock gate would otherwise be removed as a plain wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff constraints/zsc_flow.sdc

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

# An ECO's synthesis builds its operators as the released netlist's run did,
# from the choices that run wrote, so that unchanged logic keeps its form.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out_dir/stages
}

report_results                          > $out_dir/results.rpt
report_cell_usage                       > $out_dir/cells.rpt
report_cell_usage -flat                 > $out_dir/cells_flat.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10            > $out_dir/paths.rpt
report_estimate -path_count 10          > $out_dir/estimate.rpt
report_check_types -violators           > $out_dir/design_rules.rpt

write_netlist $out_dir/zsc.v
write_register_record $out_dir/registers.tsv
report_choices > $out_dir/choices.txt
