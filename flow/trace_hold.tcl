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

# PORT HOLD MARGINS
# The worst hold slack through the ports of each interface, inputs and
# outputs apart, for the hand-off notes: the margin that the chip's flat
# timing may spend at each edge.
set interfaces {
    {AXI4 read data and response} {m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_arready}
    {AXI4 write response and ready} {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}
    {AXI4 read address} {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_rready}
    {AXI4 write address and data} {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}
    {stream} {tx_axis_*}
    {doorbell} {db_*}
    {register port} {reg_*}
    {scan} {scan_in* scan_out*}
}
set channel [open $::env(TRACE_REPORT).ports w]
foreach {name patterns} $interfaces {
    foreach direction {input output} {
        set worst ""
        set worst_port ""
        set timed 0
        foreach port [get_ports -quiet $patterns] {
            if {[get_property $port direction] ne $direction} {
                continue
            }
            set slack [get_property $port slack_min]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                continue
            }
            incr timed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port [get_full_name $port]
            }
        }
        if {$timed > 0} {
            puts $channel [format "%-32s %-6s %4d ports timed, worst hold %8.3f ps at %s" $name $direction $timed $worst $worst_port]
        }
    }
}
close $channel
