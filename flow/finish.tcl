# ============================================================================
# finish.tcl
# Final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set final_dir $::env(FINAL_DIR)

load_stage eco_ports

check_placement
global_connect

file mkdir $final_dir
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
