# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROL
# Functional mode holds both scan controls low. The flow reads this file with
# VTX_SCAN_FREE=1 to leave them free, so that the shift paths get hold repair.
set scan_free [expr {[info exists ::env(VTX_SCAN_FREE)] && $::env(VTX_SCAN_FREE)}]
if {!$scan_free} {
    # Scan is off in functional mode.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# PORTS
set axi_read_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_read_outputs [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_rready}]
set axi_write_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_write_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set stream_inputs [get_ports tx_axis_tready]
set stream_outputs [get_ports {tx_axis_tvalid tx_axis_tdata* tx_axis_tkeep* tx_axis_tlast tx_axis_tid* tx_axis_tuser*}]
set doorbell_inputs [get_ports {db_valid db_data*}]
set doorbell_outputs [get_ports db_ready]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_err}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# PORT ENVIRONMENT
set clock_inputs [get_ports {clk_core clk_reg}]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set interface_inputs [concat $axi_read_inputs $axi_write_inputs $stream_inputs $doorbell_inputs $register_inputs $scan_inputs]
set interface_outputs [concat $axi_read_outputs $axi_write_outputs $stream_outputs $doorbell_outputs $register_outputs $scan_outputs]
set_load 4 $interface_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $clock_inputs $reset_inputs $interface_inputs]
if {$scan_free} {
    set scan_controls [get_ports {scan_en scan_mode}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_controls
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# AXI4 READ CHANNELS
set_input_delay {*}$core_clock -max 285 $axi_read_inputs
set_input_delay {*}$core_clock -min 0 $axi_read_inputs
set_output_delay {*}$core_clock -max 285 $axi_read_outputs
set_output_delay {*}$core_clock -min 0 $axi_read_outputs

# AXI4 WRITE CHANNELS
set_input_delay {*}$core_clock -max 285 $axi_write_inputs
set_input_delay {*}$core_clock -min 0 $axi_write_inputs
set_output_delay {*}$core_clock -max 285 $axi_write_outputs
set_output_delay {*}$core_clock -min 0 $axi_write_outputs

# AXI4-STREAM
set_input_delay {*}$core_clock -max 357 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 357 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# DOORBELL
set_input_delay {*}$core_clock -max 320 $doorbell_inputs
set_input_delay {*}$core_clock -min 0 $doorbell_inputs
set_output_delay {*}$core_clock -max 320 $doorbell_outputs
set_output_delay {*}$core_clock -min 0 $doorbell_outputs

# REGISTER PORT
set_input_delay {*}$reg_clock -max 1800 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max 1800 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk_core and chain 15 on clk_reg. Outside shift the
# scan ports keep a quarter of the period, the share that they have in shift.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 179 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 179 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[15]}]

# The scan controls count on clk_core alone. The crossing bound covers their
# paths into clk_reg, as a second delay on clk_reg would cross the other way.
if {$scan_free} {
    set_input_delay {*}$core_clock -max 179 $scan_controls
    set_input_delay {*}$core_clock -min 0 $scan_controls
    # scan_mode only holds the synchronized resets inactive and is static in
    # each mode, so its paths through the port gates into the register
    # outputs are not timed. Without this the flow's repair aimed at them.
    set_false_path -from [get_ports scan_mode]
    # scan_en only turns between shift and capture under the 10 ns test clock,
    # and shift mode times its setup there. Timed here at 714 ps, its buffer
    # tree to every flop drew the setup repair, so the flow keeps only its
    # hold paths. Given the shift budget instead in a trial, the tree kept
    # over 5 ns of slack, but the repair changed from placement on and the
    # core lost 9.6 ps of setup at SS.
    set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# Both resets assert asynchronously and are released through synchronizers in
# each clock domain. Bound them to one core period instead of timing them to a
# clock, which they do not have.
set_max_delay 714 -ignore_clock_latency -from $reset_inputs
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Register requests and answers cross by a toggle through two-flop
# synchronizers, with the words held until the toggle is seen. Bound every
# crossing to one core period so that held words settle before the toggle.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
