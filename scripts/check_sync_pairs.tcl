# ============================================================================
# check_sync_pairs.tcl
# Synchronizer stages in the chains of a stitched layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow sync_pairs.tcl]

set def_file $::env(DEF_FILE)

foreach lef $lef_files { read_lef $lef }
read_def $def_file

# ----------------------------------------------------------------------------
# Pairs and chains
# ----------------------------------------------------------------------------

# Scan flops, spares aside
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { continue }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

if {[catch {
    set pairs   [find_sync_pairs $flops]
    set lengths [check_sync_pairs $pairs]
} message]} {
    puts "FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "design      $def_file"
puts ""
puts [format "%-66s %s" "first stage" "second stage"]
foreach pair $pairs {
    puts [format "%-66s %s" [[lindex $pair 0] getName] [[lindex $pair 1] getName]]
}
puts ""
puts [format "%-6s %7s" chain length]
set chain 0
foreach length $lengths {
    puts [format "%-6d %7d" $chain $length]
    incr chain
}
puts ""
puts "PASS [llength $pairs] synchronizers, each first stage followed by its second, none at a chain end"
