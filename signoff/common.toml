# The port audit of the timing checks took 65 minutes on the first routed
# layout, over the default time-out of 60.
patience = 3

# SEVEN-LAYER PLATFORM
# The flow's technology LEF lacks V7, M8, V8 and M9, and the layout is held to
# it. The cells' LEFs are the kit's, linked into the same folder.
[platform]
lef = [
    "build/platform/asap7_7lm/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_7lm/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_7lm/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_7lm/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift alone. In functional mode
# they keep the same share of the period, so that their paths stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CLOCK AND RESET DRIVERS IN FUNCTIONAL MODE
# Clock and reset ports get the driver that the specification gives every port in shift.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# MACROS
# The Liberty files are the kit's without their energy tables (make
# signoff-views), so that each macro draws the power that the specification
# gives it and no more.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/signoff-views/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/signoff-views/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/signoff-views/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/signoff-views/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.v"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = [
    "m_axi_araddr[48]", "m_axi_araddr[49]", "m_axi_araddr[50]", "m_axi_araddr[51]", "m_axi_araddr[52]", "m_axi_araddr[53]", "m_axi_araddr[54]", "m_axi_araddr[55]",
    "m_axi_araddr[56]", "m_axi_araddr[57]", "m_axi_araddr[58]", "m_axi_araddr[59]", "m_axi_araddr[60]", "m_axi_araddr[61]", "m_axi_araddr[62]", "m_axi_araddr[63]",
    "m_axi_awaddr[48]", "m_axi_awaddr[49]", "m_axi_awaddr[50]", "m_axi_awaddr[51]", "m_axi_awaddr[52]", "m_axi_awaddr[53]", "m_axi_awaddr[54]", "m_axi_awaddr[55]",
    "m_axi_awaddr[56]", "m_axi_awaddr[57]", "m_axi_awaddr[58]", "m_axi_awaddr[59]", "m_axi_awaddr[60]", "m_axi_awaddr[61]", "m_axi_awaddr[62]", "m_axi_awaddr[63]",
]
reason = "guest addresses are 48 bits wide, so bits 63:48 of both AXI4 addresses are tied to 0 (Interface, Ports)"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[5]", "m_axi_awid[6]", "m_axi_awid[7]"]
reason = "write IDs run from 0x00 to 0x17, so m_axi_awid bits 7:5 are tied to 0 (Interface, AXI use)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle", "u_regs.core_alive"]
reason = "the register handshake toggles and the core end's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata", "u_regs.response_error", "u_regs.response_rdata"]
reason = "request and response words, held stable while their toggle crosses and loaded when it arrives"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage*", "u_port_reset_sync.stage*"]
modes = ["func"]
reason = "the core reset, asserted at once and released through the two synchronizers on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage*"]
modes = ["func"]
reason = "the register reset, asserted at once and released through its synchronizer on clk_reg"

# POWER
# Activity is counted over the workload's sustained stretch, between the two
# times that the run prints, so that the queue set-up over the register port
# does not dilute it.
[power]
workload = "test=workload"
from_ns = "sustain_start_ns"
to_ns = "sustain_end_ns"

# COVERAGE
[[coverage.exclude]]
module = "vtx_regs"
text = ["drop_count <= drop_sum[32] ? '1 : drop_sum[31:0];", "error_count <= error_sum[32] ? '1 : error_sum[31:0];"]
reason = "the counters saturate only after 2^32 events, which no run can reach within its time limit, and software cannot load them"

# MUTANTS
[[mutants.keep]]
module = "vtx_lane"
reason = "tool: the mutants check writes the lane's checksum stores (rtl/vtx_lane.sv lines 951 and 954) as a part-select of the checksum byte with a negative base, which its simulator reads as if the base were 0, so the byte is stored as 0x00 and every run fails with no mutant on; the lane is simulated as written"
