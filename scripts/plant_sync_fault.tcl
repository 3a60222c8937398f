# ============================================================================
# plant_sync_fault.tcl
# Stitched layout copy with a synchronizer fault
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file  $::env(DEF_FILE)
set case_file $::env(CASE_FILE)
set out_file  $::env(OUT_FILE)

foreach lef $lef_files { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]

# The database keeps brackets escaped where they are not bus bits, so a
# name of the netlist is looked up in both forms.
proc case_pin {name pin_name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            set pin [$inst findITerm $pin_name]
            if {$pin eq "NULL"} { error "$::case_file: $name has no pin $pin_name" }
            return $pin
        }
    }
    error "$::case_file: no instance $name"
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# rewire INSTANCE PIN SOURCE_INSTANCE SOURCE_PIN moves the pin onto the net
# of the source pin.
set planted 0
set case [open $case_file]
while {[gets $case line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0 || [lindex $words 0] eq "expect"} { continue }
    if {[lindex $words 0] ne "rewire" || [llength $words] != 5} {
        error "$case_file: cannot read \"[string trim $line]\""
    }
    lassign $words kind name pin_name source_name source_pin
    set pin [case_pin $name $pin_name]
    set net [[case_pin $source_name $source_pin] getNet]
    if {$net eq "NULL" || $net eq [$pin getNet]} { error "$case_file: $name $pin_name is not moved" }
    $pin disconnect
    $pin connect $net
    puts "plant: $name $pin_name moved onto [$net getName]"
    incr planted
}
close $case
if {$planted == 0} { error "$case_file: no fault" }

file mkdir [file dirname $out_file]
write_def $out_file
