source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FANOUT_SDC)
set_propagated_clock [all_clocks]

# READ-DATA FAN-OUT AND MERGE
# The worst setup path of each hop that the four-lane floorplan budgets: read
# path to each lane's arrival registers, lane registers to the lane's staging
# macros, and each lane to the merge. scripts/fanout_summary.py reads the
# paths with the cells' places from the final DEF.
set lanes [llength [get_cells -quiet {g_lane\[*\].u_lane.g_bank\[0\].u_low.u_macro}]]
set channel [open $::env(FANOUT_REPORT) w]
close $channel
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_cells [get_cells "g_lane\\\[$lane\\\].u_lane.*"]
    set hops [list \
        "read path to lane $lane" [get_cells u_rdpath.*] $lane_cells \
        "lane $lane to its staging" $lane_cells [get_pins "g_lane\\\[$lane\\\].u_lane.g_bank*u_macro/*"] \
        "lane $lane to the merge" $lane_cells [get_cells u_merge.*]]
    foreach {hop from to} $hops {
        set channel [open $::env(FANOUT_REPORT) a]
        puts $channel "HOP $hop"
        close $channel
        report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1 >> $::env(FANOUT_REPORT)
    }
}
