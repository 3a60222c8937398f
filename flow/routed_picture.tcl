# ============================================================================
# routed_picture.tcl
# Picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files { read_lef $lef }
read_def $::env(FINAL_DIR)/$design.def

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $report_dir/${design}_routed.png
