source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A placed layout is timed with ideal clocks and wires estimated from the
# placement, a routed one with its tree and its extracted SPEF.
read_db $::env(RESULTS_DIR)/$::env(SLACK_LAYOUT).odb
if {$::env(SLACK_LAYOUT) eq "3_place"} {
    read_sdc $::env(SLACK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    # The SPEF goes in first, because the constraints pick the port delays'
    # reference register from the clock arrivals that they find. Read without
    # wires, they counted the ports from a register 6 ps after the mean.
    read_spef $::env(RESULTS_DIR)/$::env(SLACK_LAYOUT).spef
    set ::clock_tree_built 1
    read_sdc $::env(SLACK_SDC)
    set_propagated_clock [all_clocks]
}

# WORST SLACK
# One corner a session, as sign-off times them. Both checks are written, and
# the caller reads the one that the corner decides.
set corner [lindex $::env(CORNERS) 0]
set channel [open $::env(SLACK_REPORT) w]
foreach {check flag} {setup -max hold -min} {
    set worst [worst_slack $flag]
    set total [total_negative_slack $flag]
    puts $channel [format "%s %s %s %.1f %.1f" $::env(SLACK_MODE) $corner $check $worst $total]
}

# SCAN ENABLE
# In shift mode scan_en is timed into the SE pin of every scan flop and clock
# gate. Each check gives the worst slack through the port, the SE pins with a
# slack and those without one, which a constant or a lost input delay leaves.
if {$::env(SLACK_MODE) eq "shift"} {
    set enables [get_pins -quiet */SE]
    foreach {check flag} {setup max hold min} {
        set timed 0
        set unconstrained 0
        foreach pin $enables {
            set slack [get_property $pin slack_$flag]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                incr unconstrained
            } else {
                incr timed
            }
        }
        set worst [get_property [get_ports scan_en] slack_$flag]
        if {![string is double -strict $worst] || abs($worst) > 1e20} {
            set worst none
        } else {
            set worst [format %.1f $worst]
        }
        puts $channel [format "%s %s scan_en:%s %s %d %d" $::env(SLACK_MODE) $corner $check $worst $timed $unconstrained]
    }
    report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded > $::env(SLACK_REPORT).scan_en
    report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded >> $::env(SLACK_REPORT).scan_en
}
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(SLACK_REPORT).setup
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(SLACK_REPORT).hold
