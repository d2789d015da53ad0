source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# COUNTER PATHS
# The worst path into each stage of the byte count, from the stream's edge
# to the register response.
set check [expr {[lindex $::env(CORNERS) 0] eq "slow" ? "max" : "min"}]
set channel [open $::env(PATHS_REPORT) w]
foreach {stage pattern} {
    "group counts" accepted_group_count*
    "beat sum" sent_bytes*
    "bytes seen" u_regs.bytes_seen*
    "counter low byte" u_regs.byte_count_low*
    "counter upper part" u_regs.byte_count_high*
    "register response" u_regs.response_*
} {
    set pins [get_pins $pattern/D]
    set path [lindex [find_timing_paths -to $pins -path_delay $check -group_path_count 1] 0]
    puts $channel [format "%-20s %s %8.1f ps  %s -> %s" $stage $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
with_output_to_variable text {
    report_checks -path_delay $check -to [get_pins {u_regs.byte_count_high*/D u_regs.response_rdata*/D}] -fields {cap fanout} -digits 1
}
set channel [open $::env(PATHS_REPORT).path w]
puts $channel $text
close $channel
