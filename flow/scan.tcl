# ============================================================================
# scan.tcl
# Swap every flip-flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { error "port scan_en missing" }
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The database will not swap masters whose pin lists differ, so each flop is
# rebuilt under its own name. SCD is tied to the flop's own Q until the
# chains are stitched, so every scan input is driven in the meantime.
array set twin $scan_twins
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![info exists twin($old_master)]} { continue }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin($old_master)] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    set q_pin [$inst findITerm Q]
    if {[$q_pin getNet] eq "NULL"} {
        $q_pin connect [odb::dbNet_create $block ${name}_scan_q]
    }
    [$inst findITerm SCD] connect [$q_pin getNet]
    [$inst findITerm SCE] connect $scan_en_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists twin($master)]} { incr plain }
}
puts "scan: $swapped flip-flops swapped, $plain left without scan"
if {$plain > 0} { error "flip-flops without a scan twin remain" }

save_stage scan
