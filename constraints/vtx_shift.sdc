# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROL
# In shift mode the synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both reset inputs inactive while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# PORT ENVIRONMENT
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets count from the mean clock arrival at the registers. Every port
# gets 2.5 ns in shift mode.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# SCAN CHAINS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# scan_en is timed as a data input, so that its tree and the turn between
# shift and capture are checked. It reaches the SE pins of scan flops and
# clock gates in both clock domains, so it counts from each clock's mean.
set_input_delay {*}$core_clock -max 2500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$reg_clock -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]

# CORE CLOCK INTERFACES
set core_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast
                            m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*
                            tx_axis_tready db_valid db_data*}]
set core_outputs [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_rready
                             m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready
                             tx_axis_tvalid tx_axis_tdata* tx_axis_tkeep* tx_axis_tlast tx_axis_tid* tx_axis_tuser* db_ready}]
set_input_delay {*}$core_clock -max 2500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_err}]
set_input_delay {*}$reg_clock -max 2500 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max 2500 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# CLOCK CROSSINGS
# The functional crossings stay in the netlist and keep their bound of one
# core period from functional mode.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Each domain's SE pins count from their own clock's delay on scan_en. Its
# launch on the other clock would fall under the crossing bound, which the
# port budget alone exceeds, so every path from scan_en is bounded by the
# test period from the port instead, its input delay included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
