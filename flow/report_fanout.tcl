source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# FANOUT_LAYOUT names the layout: 6_final with its tree and extracted SPEF,
# or 3_place with ideal clocks and wires estimated from the placement, as the
# placement stage judges a floorplan.
read_db $::env(RESULTS_DIR)/$::env(FANOUT_LAYOUT).odb
if {$::env(FANOUT_LAYOUT) eq "3_place"} {
    read_sdc $::env(FANOUT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(RESULTS_DIR)/$::env(FANOUT_LAYOUT).spef
    set ::clock_tree_built 1
    read_sdc $::env(FANOUT_SDC)
    set_propagated_clock [all_clocks]
}

# READ-DATA FAN-OUT AND MERGE
# The worst setup path of each stage that the four-lane floorplan budgets:
# the skid buffer to each lane's arrival registers, those to the head
# registers, the head to the staging registers, those and any other lane
# register to the macros, and the lane to the merge. scripts/fanout_summary.py reads the paths with the cells'
# places from the final DEF.
set lanes [llength [get_cells -quiet {g_lane\[*\].u_lane.g_bank\[0\].u_low.u_macro}]]
set channel [open $::env(FANOUT_REPORT) w]
close $channel
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set lane_cells [get_cells "$prefix.*"]
    set arrival [get_cells "$prefix.input_*"]
    set head [get_cells "$prefix.head_*"]
    set staging [get_cells "$prefix.macro_*"]
    set hops [list \
        "skid to lane $lane arrival" [get_cells u_rdpath.skid_*] $arrival \
        "lane $lane arrival to head" $arrival $head \
        "lane $lane head to staging" $head $staging \
        "lane $lane staging to macros" $staging [get_pins "$prefix.g_bank*u_macro/*"] \
        "lane $lane any to macros" $lane_cells [get_pins "$prefix.g_bank*u_macro/*"] \
        "lane $lane to the merge" $lane_cells [get_cells u_merge.*]]
    foreach {hop from to} $hops {
        set channel [open $::env(FANOUT_REPORT) a]
        puts $channel "HOP $hop"
        close $channel
        report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1 >> $::env(FANOUT_REPORT)
    }
}
