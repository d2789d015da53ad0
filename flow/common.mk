PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT)/flow

# DESIGN
# Every design builds the top module vtx. DESIGN_NICKNAME names its build and
# results folders.
export DESIGN_NAME = vtx
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT)/build/platform/asap7_7lm
export WORK_HOME ?= $(PROJECT)/build/$(DESIGN_NICKNAME)
export NUM_CORES ?= 8

# Synthesis runs before the flow and leaves its netlist and SDC where the
# flow's own synthesis would.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT)/constraints/vtx_func.sdc
export VTX_SCAN_FREE = 1

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACROS = fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after reading the design's settings, so it is
# overridden here. Flops without a scan twin stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/notch.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export STARTING_UTILIZATION = 62
export CORE_MARGIN = 2.16
export NOTCH_MARGIN = 1.08
export MACRO_CHANNEL = 8.0
export MACRO_GAP = 1.08
export MACRO_BACK_GAP = 0.216
export CHANNEL_MOUTH = 4.32
export PIN_STRIP = 6.48

# MACROS, TAPS AND GRID
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# A BUFx12 tree in LVT with its skew bounded, built for M5 wires. Timing is
# repaired in the hook, once the macros hang on the tree and the constraints
# are read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_MODE_SDC = $(PROJECT)/constraints/vtx_func.sdc
export MACRO_CLOCK_LEAD = 50
export PORT_CLOCK_SPREAD = 20
# The constraints carry the specification's 8 ps of hold uncertainty, so the
# repairs at the tree and at global routing add no margin. The margin sits
# just under 0 because at 0 or more the repair also pads ends that already
# meet it, and every hold buffer costs 2.5 times its fast-corner delay in
# setup at the slow corner. Ends that these repairs leave short are repaired
# on extracted wires in the ECO.
export HOLD_SLACK_MARGIN = -0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
