source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# HOLD TRACE
# The worst hold endpoints at the corner loaded, each with its slack and its
# path in full, clock sides expanded, on the final layout and the SPEF that
# TRACE_SPEF names: the flow's own, or sign-off's parasitics of the same
# layout. Comparing two traces shows what each part of a path gains or loses.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
set count $::env(TRACE_COUNT)
set channel [open $::env(TRACE_REPORT) w]
puts $channel [format "worst hold %.3f ps with %s" [worst_slack -min] $::env(TRACE_SPEF)]
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%-50s %-40s %8.3f" [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $channel
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 3 > $::env(TRACE_REPORT).paths
