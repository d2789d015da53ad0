source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]

# The SPEF is read before the constraints, so that the mean clock arrival is
# taken on the extracted wires, and again after them, because a load set
# after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# PORT SLACKS
# Worst setup and hold slack through every port, in ps, first as timed and
# then without the common clock path credit. A reference pin earns that credit
# against the launching register's clock path, and a plain number cannot.
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set slacks [dict create]
foreach credit {1 0} {
    sta::set_crpr_enabled $credit
    foreach port $ports {
        set object [get_ports $port]
        dict lappend slacks $port [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]
    }
}
sta::set_crpr_enabled 1
set channel [open $::env(HANDOFF_SLACKS) w]
dict for {port values} $slacks {
    puts $channel "$port [join $values]"
}
close $channel
puts "handoff: port slacks of $::env(HANDOFF_SDC) at $corner written to $::env(HANDOFF_SLACKS)"

# What check_setup finds here, for the read-back of the timing models.
if {[info exists ::env(HANDOFF_SETUP)]} {
    with_output_to_variable findings {check_setup -verbose}
    set channel [open $::env(HANDOFF_SETUP) w]
    puts $channel [string trim $findings]
    close $channel
}

# The mode file is then resolved into stand-alone constraints, if asked.
if {[info exists ::env(HANDOFF_RESOLVED)]} {
    source [file join [file dirname [info script]] handoff_resolve.tcl]
}
