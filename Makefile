# DESIGN
# vtx4, the default, is the design at the planned four lanes and 38 macros
# (release 1.1); vtx is release 1.0 at three lanes, built with DESIGN=vtx.
# Each has its own description, lane count (config/DESIGN), flow settings
# (flow/DESIGN.mk), sign-off configuration and build folder.
DESIGN ?= vtx4
DESIGNS = vtx vtx4
DESIGN_JSON = $(if $(filter vtx,$(DESIGN)),design.json,designs/$(DESIGN).json)
DESIGN_INCLUDE = config/$(DESIGN)
DESIGN_SETTINGS = flow/$(DESIGN).mk
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

ifeq ($(wildcard $(DESIGN_JSON)),)
$(error no design $(DESIGN): $(DESIGN_JSON) is missing)
endif
export DESIGN_JSON

include tools/flow.mk

BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= build/platform/asap7_7lm
# Each design's runs are repeated at a fixed thread count, and the two fit
# the machine side by side.
THREADS_vtx = 8
THREADS_vtx4 = 7
NUM_CORES ?= $(THREADS_$(DESIGN))
export NUM_CORES

# The whole sign-off of vtx4 with seven jobs took 35.1 GB of the machine's
# 47 and was stopped by the kernel, so it runs three jobs at a time.
SIGNOFF_JOBS_vtx = $(NUM_CORES)
SIGNOFF_JOBS_vtx4 = 3
SIGNOFF_JOBS ?= $(SIGNOFF_JOBS_$(DESIGN))

RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(DESIGN_SETTINGS) \
	WORK_HOME=$(abspath $(BUILD)) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(NUM_CORES) \
	-o $(abspath $(RESULTS))/1_2_yosys.v \
	-o $(abspath $(RESULTS))/1_2_yosys.sdc

PLATFORM_FILES = lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl \
	rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# The Makefile itself is left out, so that adding a target redoes no stage.
FLOW_SETTINGS = tools/flow.mk flow/common.mk $(DESIGN_SETTINGS)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_SETTINGS) \
	flow/floorplan.tcl flow/notch.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan/swap.tcl \
	$(addprefix $(PLATFORM_DIR)/,$(PLATFORM_FILES))
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
	flow/scan/stitch.tcl flow/write_def.tcl flow/picture.tcl flow/report_slack.tcl

.PHONY: all platform synth floorplan place cts route eco final slack signoff-views signoff handoff handoff-views handoff-check early check-floorplan signoff-ci test

all: place

# STAGES
# A stage runs again when the content of its inputs changes or its result is
# missing. NAME.hash holds the hash of the inputs of its last good run.
# Arguments: name, inputs, result, commands.
define stage
	@mkdir -p $(dir $(3))
	@hash=$$({ cat $(2); echo "$(STAGE_CONTEXT)"; } | sha256sum | cut -d' ' -f1); \
	if [ -e $(3) ] && [ "$$hash" = "$$(cat $(3).hash 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(3).hash; \
		start=$$(date +%s); \
		$(4) && echo $$hash > $(3).hash && \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# The platform is shared by every build folder, so its hash leaves the
# build folder out.
STAGE_CONTEXT = $(abspath $(PLATFORM_DIR)) $(abspath $(BUILD))
platform: STAGE_CONTEXT = $(abspath $(PLATFORM_DIR))

platform:
	$(call stage,platform,flow/platform/make_platform.tcl $(addprefix $(FLOW_HOME)/platforms/asap7/,$(PLATFORM_FILES)),$(PLATFORM_DIR),\
		tclsh flow/platform/make_platform.tcl $(PLATFORM_DIR))

synth:
	$(call stage,synth,$(SYNTHESIS_INPUTS),$(RESULTS)/1_2_yosys.v,\
		$(SYNTHESIS) $(RESULTS) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; false; })

floorplan: platform synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,\
		$(FLOW) do-1_synth do-floorplan)

# Placement ends with a timing repair on wires estimated from the placement,
# so that the placed slack shows what the RTL and floorplan allow. The placed
# layout leaves the router's database as DEF, for sign-off's early checks and
# for the picture.
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/placed.def,\
		$(FLOW) do-place do-3_6_place_repair_timing && \
		cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && \
		LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(BUILD)/placed.def $(PNR) flow/write_def.tcl && \
		LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(BUILD)/placed.def LAYOUT_IMAGE=$(BUILD)/placed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl && \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_slack.tcl RUN_LOG_NAME_STEM=3_6_slack CORNERS=slow \
			VTX_SCAN_FREE=0 SLACK_MODE=func SLACK_SDC=$(CURDIR)/constraints/vtx_func.sdc SLACK_LAYOUT=3_place \
			SLACK_REPORT=$(abspath $(BUILD))/placed_slack.txt > /dev/null && \
		cat $(BUILD)/placed_slack.txt)

# CLOCK TREE
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_SETTINGS) \
	flow/pre_cts.tcl flow/post_cts.tcl constraints/vtx_func.sdc

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,\
		$(FLOW) do-cts)

# ROUTING
# The router leaves its last violations in 5_route_drc.rpt, which must be
# there and empty. The routed layout leaves as DEF with a picture, as the
# placed one does.
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/base
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_SETTINGS) \
	flow/pre_global_route.tcl $(ROUTE_ESTIMATES_TCL) flow/write_def.tcl flow/route_picture.tcl

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(BUILD)/routed.def,\
		$(FLOW) do-route && \
		{ [ -e $(REPORTS)/5_route_drc.rpt ] && [ ! -s $(REPORTS)/5_route_drc.rpt ] || \
		  { echo "route: the router left violations in $(REPORTS)/5_route_drc.rpt"; false; }; } && \
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb && \
		cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc && \
		LAYOUT_ODB=$(RESULTS)/5_route.odb LAYOUT_DEF=$(BUILD)/routed.def $(PNR) flow/write_def.tcl && \
		LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(BUILD)/routed.def LAYOUT_IMAGE=$(BUILD)/routed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/route_picture.tcl)

# ECO
# The last setup and hold misses are repaired on the routed database, timed
# with parasitics extracted from its wires. The result takes the place of
# 5_route.odb, and the router's own copy stays as 5_route_pre_eco.odb. Hold
# is repaired to 5 ps above the 8 ps uncertainty, since flat timing at the top
# reads hold inside a block 4 to 6 ps worse than the block alone.
# Hold from the data inputs is repaired here alone. A pass can't see the
# routes of its own buffers, and on vtx the first pass left +6.3 ps on its
# estimate and -8.7 ps once they were routed, so a second pass repairs what
# the first left. Each pass times the layout on parasitics extracted as
# sign-off extracts them (flow/extract.tcl), and reads those that the pass
# before it extracted from the same layout.
EXTRACT_INPUTS = flow/extract.tcl flow/extract_run.tcl
export EXTRACT_EXE = openroad
export EXTRACT_TCL = $(CURDIR)/flow/extract.tcl
ECO_INPUTS = $(RESULTS)/5_route_pre_eco.odb $(FLOW_SETTINGS) flow/eco.tcl flow/pre_global_route.tcl $(ROUTE_ESTIMATES_TCL) \
	constraints/vtx_func.sdc $(EXTRACT_INPUTS)

# Arguments: the layout that the passes start from.
define timing_passes
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold CORNERS=fast \
		ECO_CHECK=hold ECO_INPUT=$(1) ECO_OUTPUT=5_4_eco_hold ECO_HOLD_MARGIN=5 \
		ECO_SDC=$(CURDIR)/constraints/vtx_func.sdc > /dev/null && \
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_again CORNERS=fast \
		ECO_CHECK=hold ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_4_eco_hold_again ECO_HOLD_MARGIN=5 \
		ECO_BEFORE_SPEF=$(abspath $(RESULTS))/5_4_eco_hold_after.spef \
		ECO_SDC=$(CURDIR)/constraints/vtx_func.sdc > /dev/null && \
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_setup CORNERS=slow \
		ECO_CHECK=setup ECO_INPUT=5_4_eco_hold_again ECO_OUTPUT=5_5_eco_setup ECO_SETUP_MARGIN=5 \
		ECO_BEFORE_SPEF=$(abspath $(RESULTS))/5_4_eco_hold_again_after.spef \
		ECO_SDC=$(CURDIR)/constraints/vtx_func.sdc > /dev/null && \
	for step in 5_4_eco_hold 5_4_eco_hold_again 5_5_eco_setup; do \
		[ -e $(REPORTS)/$${step}_drc.rpt ] && [ ! -s $(REPORTS)/$${step}_drc.rpt ] || \
		{ echo "eco: the router left violations in $(REPORTS)/$${step}_drc.rpt"; exit 1; }; \
		grep '^eco:' $(BUILD)/logs/asap7/$(DESIGN)/base/$$step.log; \
	done && \
	cp $(RESULTS)/5_5_eco_setup.odb $(RESULTS)/5_route.odb && \
	cp $(RESULTS)/5_5_eco_setup.sdc $(RESULTS)/5_route.sdc && \
	touch $(RESULTS)/5_eco.done
endef

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_eco.done,\
		$(call timing_passes,5_route_pre_eco))

# FINAL
# The final report writes 6_final.def, the netlist and the SPEF, and KLayout
# merges the GDS from the seven-layer views. The SPEF is then extracted again
# from 6_final.def as sign-off extracts it, so that the slack script and the
# hand-off views read sign-off's parasitics.
FINAL_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_SETTINGS) flow/final_extract.tcl $(EXTRACT_INPUTS)

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,\
		$(FLOW) do-finish do-gds && \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_extract.tcl RUN_LOG_NAME_STEM=6_extract > /dev/null && \
		grep '^extract:' $(BUILD)/logs/asap7/$(DESIGN)/base/6_extract.log)

# FLOORPLAN PICTURE
# Macros by group, the notch, the pin strips and the M6 and M7 straps of the
# final layout, with no signal wires. PICTURE_DEF may name another layout,
# such as a placed DEF or a copy of a results folder, which is drawn as it is.
# With PICTURE_START_DEF, the start of an ECO, the cells that the ECO added
# and the nets that it routed anew are marked too, with the register block.
PICTURE_DEF ?= $(RESULTS)/6_final.def
PICTURE ?= $(BUILD)/layout.png
PICTURE_NEEDS = $(if $(filter $(RESULTS)/6_final.def,$(PICTURE_DEF)),final,platform)
PICTURE_START_DEF ?=

.PHONY: floorplan-picture

floorplan-picture: $(PICTURE_NEEDS)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_IMAGE=$(PICTURE) LAYOUT_NAME=$(DESIGN) \
		$(if $(PICTURE_START_DEF),LAYOUT_START_DEF=$(PICTURE_START_DEF) LAYOUT_START_NAME=start) \
		openroad -python -exit -no_init flow/floorplan_picture.py

# HAND-OFF VIEWS
# The views are written from the final layout, or from a copy of a results
# folder named by HANDOFF_RESULTS, which is then taken as it is. That folder
# must hold the 6_final files and scan_chains.txt.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_NEEDS = $(if $(filter $(RESULTS),$(HANDOFF_RESULTS)),final,platform)
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_THREADS = 4
HANDOFF_FLOW = $(FLOW) RESULTS_DIR=$(abspath $(HANDOFF_RESULTS)) NUM_CORES=$(HANDOFF_THREADS) VTX_SCAN_FREE=0
TECHNOLOGY_LEF = lef/asap7_tech_1x_201209.lef
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/,6_final.gds 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.txt) \
	$(FLOW_SETTINGS) constraints/vtx_func.sdc constraints/vtx_shift.sdc flow/platform/make_platform.tcl \
	$(PLATFORM_DIR)/$(TECHNOLOGY_LEF) $(wildcard flow/handoff_*.tcl) scripts/handoff_technology.py scripts/handoff_compare_sdc.py

# Each mode and corner gets a stand-alone SDC with the mean clock arrival
# folded into plain port delays. Every port is then timed with it and with the
# mode file, and the two must agree. A port that HANDOFF_TIMED_<mode> names must
# have a setup and a hold slack in both. Arguments: mode, corner.
HANDOFF_TIMED_shift = scan_en
define handoff_sdc
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$(1)_$(2) CORNERS=$(2) \
		HANDOFF_SDC=$(CURDIR)/constraints/vtx_$(1).sdc HANDOFF_SLACKS=$(abspath $(HANDOFF_WORK))/$(1)_$(2)_mode.txt \
		HANDOFF_SETUP=$(abspath $(HANDOFF_WORK))/$(1)_$(2)_setup.txt \
		HANDOFF_RESOLVED=$(abspath $(HANDOFF))/vtx_$(1)_$(2).sdc > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 && \
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$(1)_$(2)_check CORNERS=$(2) \
		HANDOFF_SDC=$(abspath $(HANDOFF))/vtx_$(1)_$(2).sdc \
		HANDOFF_SLACKS=$(abspath $(HANDOFF_WORK))/$(1)_$(2)_standalone.txt > $(HANDOFF_WORK)/sdc_$(1)_$(2)_check.log 2>&1 && \
	grep '^handoff: clk' $(HANDOFF_WORK)/sdc_$(1)_$(2).log && \
	$(PYTHON_EXE) scripts/handoff_compare_sdc.py $(HANDOFF_WORK)/$(1)_$(2)_mode.txt \
		$(HANDOFF_WORK)/$(1)_$(2)_standalone.txt $(1):$(2) $(HANDOFF_TIMED_$(1))
endef

# Each corner's timing model is written in a session of its own, from the
# functional stand-alone SDC without its set_driving_cell lines, because the
# model would count the driving cell into every arc. ASAP7 ships one set of
# extraction rules, so one SPEF serves both corners.
handoff-views: $(HANDOFF_NEEDS)
	$(call stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF)/vtx.lef,\
		rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/technology $(HANDOFF_WORK) && \
		cp flow/platform/make_platform.tcl $(PLATFORM_DIR)/$(TECHNOLOGY_LEF) $(HANDOFF)/technology && \
		$(PYTHON_EXE) scripts/handoff_technology.py $(FLOW_HOME)/platforms/asap7/$(TECHNOLOGY_LEF) \
			$(HANDOFF)/technology/$(notdir $(TECHNOLOGY_LEF)) > $(HANDOFF)/technology/removed.txt && \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner)) && )) \
		$(foreach corner,$(HANDOFF_CORNERS),\
			grep -v set_driving_cell $(HANDOFF)/vtx_func_$(corner).sdc > $(HANDOFF_WORK)/model_$(corner).sdc && \
			$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=7_model_$(corner) \
				CORNERS=$(corner) MODEL_SDC=$(abspath $(HANDOFF_WORK))/model_$(corner).sdc \
				MODEL_LIB=$(abspath $(HANDOFF))/vtx_$(corner).lib > $(HANDOFF_WORK)/model_$(corner).log 2>&1 && ) \
		$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=7_abstract \
			HANDOFF_DIR=$(abspath $(HANDOFF)) > $(HANDOFF_WORK)/abstract.log 2>&1 && \
		grep '^handoff:' $(HANDOFF_WORK)/abstract.log && \
		cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/vtx.gds && \
		cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/vtx.v && \
		cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/vtx.spef && \
		cp $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF)/scan_chains.txt && \
		ls -l $(HANDOFF))

# READ-BACK
# The files are read back as integration reads them: the abstract against the
# layout's pins, ports and outline, the GDS in KLayout, and the abstract with
# each corner's model in a one-instance top, timed with the stand-alone SDC.
handoff-check:
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
		HANDOFF_SETUP=$(HANDOFF_WORK)/func_$${corner}_setup.txt \
			openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl > $(HANDOFF_WORK)/readback_$$corner.log 2>&1 || failed=1; \
		grep '^PASS\|^FAIL' $(HANDOFF_WORK)/readback_$$corner.log; \
	done; \
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF) $(HANDOFF_RESULTS)/6_final.def $(PLATFORM_DIR) $(HANDOFF_WORK) || failed=1; \
	[ $$failed -eq 0 ]

handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

# SLACK
# Setup and hold of the final layout in each mode and corner, one session each,
# side by side. A session that fails leaves its lines out, which fails the count.
# Negative slack fails unless signoff/pending lists the slack check. Shift mode
# also gives the scan_en lines, setup at the slow corner and hold at the fast
# one, and each must time every SE pin and leave none unconstrained.
# SLACK_CONSTRAINTS may name a folder with other copies of the mode files.
SLACK = $(BUILD)/slack
SLACK_RUNS = func:slow func:fast shift:slow shift:fast
SLACK_CONSTRAINTS = constraints
SLACK_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FLOW_SETTINGS) \
	$(SLACK_CONSTRAINTS)/vtx_func.sdc $(SLACK_CONSTRAINTS)/vtx_shift.sdc flow/report_slack.tcl

slack: final
	$(call stage,slack,$(SLACK_INPUTS),$(SLACK)/slack.txt,\
		rm -rf $(SLACK) && mkdir -p $(SLACK) && \
		{ $(foreach run,$(SLACK_RUNS),\
			$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_slack.tcl RUN_LOG_NAME_STEM=7_slack_$(subst :,_,$(run)) \
				CORNERS=$(word 2,$(subst :, ,$(run))) VTX_SCAN_FREE=0 SLACK_MODE=$(word 1,$(subst :, ,$(run))) SLACK_LAYOUT=6_final \
				SLACK_SDC=$(abspath $(SLACK_CONSTRAINTS))/vtx_$(word 1,$(subst :, ,$(run))).sdc \
				SLACK_REPORT=$(abspath $(SLACK))/$(subst :,_,$(run)).txt > $(SLACK)/$(subst :,_,$(run)).log 2>&1 & ) \
		wait; } && \
		cat $(SLACK)/*_*.txt > $(SLACK)/slack.tmp && \
		[ $$(grep -vc ' scan_en:' $(SLACK)/slack.tmp) -eq $$(( 2 * $(words $(SLACK_RUNS)) )) ] && \
		mv $(SLACK)/slack.tmp $(SLACK)/slack.txt)
	@cat $(SLACK)/slack.txt
	@awk '($$2 == "slow" && $$3 == "setup") || ($$2 == "fast" && $$3 == "hold")' $(SLACK)/slack.txt | \
	awk -v listed=$$(grep -c '^$(DESIGN):slack' signoff/pending) \
		'$$4 < 0 { negative++; print "slack: " $$1 " " $$2 " " $$3 " misses by " (-$$4) " ps" } \
		END { if (negative && !listed) { print "slack: negative and not listed in signoff/pending"; exit 1 } }'
	@awk '($$2 == "slow" && $$3 == "scan_en:setup") || ($$2 == "fast" && $$3 == "scan_en:hold")' $(SLACK)/slack.txt | \
	awk '{ found++; print "slack: " $$1 " " $$2 " " $$3 " worst " $$4 " ps, " $$5 " SE pins timed, " $$6 " unconstrained" } \
		$$4 == "none" || $$5 == 0 || $$6 != 0 { missed++ } \
		END { if (found != 2 || missed) { print "slack: scan_en is not timed into every SE pin in shift mode"; exit 1 } }'

# FAN-OUT
# The worst setup path at SS of each hop of the read-data fan-out and of each
# lane's path to the merge, with the distance it spans: `fanout` on the final
# layout, `fanout-placed` on the placed one with ideal clocks, as a floorplan
# is judged.
.PHONY: fanout fanout-placed
# Arguments: layout, its DEF, name of the outputs.
define fanout_report
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_fanout.tcl RUN_LOG_NAME_STEM=7_$(3) CORNERS=slow VTX_SCAN_FREE=0 \
		FANOUT_LAYOUT=$(1) FANOUT_SDC=$(CURDIR)/constraints/vtx_func.sdc \
		FANOUT_REPORT=$(abspath $(BUILD))/$(3)_paths.txt > $(BUILD)/$(3).log 2>&1 || \
		{ tail -20 $(BUILD)/$(3).log; false; }
	@$(PYTHON_EXE) scripts/fanout_summary.py $(BUILD)/$(3)_paths.txt $(2) | tee $(BUILD)/$(3).txt
endef

fanout: final
	$(call fanout_report,6_final,$(RESULTS)/6_final.def,fanout)

fanout-placed: place
	$(call fanout_report,3_place,$(BUILD)/placed.def,fanout_placed)

# HOLD TRACE
# The worst hold endpoints at FF in func on the final layout, with their
# paths, timed on TRACE_SPEF: the flow's SPEF by default, or sign-off's
# (build/DESIGN/signoff/parasitics/FF.spef) to compare the two path by path.
# It also gives the worst hold slack through each interface's ports.
.PHONY: trace-hold
TRACE_SPEF ?= $(RESULTS)/6_final.spef
TRACE_COUNT ?= 20

trace-hold: final
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trace_hold.tcl RUN_LOG_NAME_STEM=7_trace_hold CORNERS=fast VTX_SCAN_FREE=0 \
		TRACE_SPEF=$(abspath $(TRACE_SPEF)) TRACE_SDC=$(CURDIR)/constraints/vtx_func.sdc TRACE_COUNT=$(TRACE_COUNT) \
		TRACE_REPORT=$(abspath $(BUILD))/trace_hold.txt > $(BUILD)/trace_hold.log 2>&1 || \
		{ tail -20 $(BUILD)/trace_hold.log; false; }
	@cat $(BUILD)/trace_hold.txt $(BUILD)/trace_hold.txt.ports

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, in a folder of its own.
early: place signoff-views
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/signoff-early -j $(NUM_CORES)

# FLOORPLAN CHECKS
# The floorplan, placed and final layouts are each read from DEF. The final
# one is checked once the flow has made it.
CHECK_LANES = $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' $(DESIGN_INCLUDE)/vtx_config.svh)
CHECK = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_CONFIG=flow/common.mk CHECK_LANES=$(CHECK_LANES) \
	CHECK_SETTINGS=$(DESIGN_SETTINGS) CHECK_LIMITS=signoff/$(DESIGN).limits.toml \
	openroad -exit -no_init scripts/check_floorplan.tcl

# timed NAME COMMAND runs a check, prints its time and keeps its exit status.
timed = start=$$(date +%s); $(2); status=$$?; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]

CHECK_LAYOUTS = floorplan:$(BUILD)/floorplan.def placed:$(BUILD)/placed.def final:$(RESULTS)/6_final.def

check-floorplan: place
	$(call stage,floorplan-def,$(RESULTS)/2_floorplan.odb flow/write_def.tcl,$(BUILD)/floorplan.def,\
		LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(BUILD)/floorplan.def $(PNR) flow/write_def.tcl > /dev/null)
	$(check_layouts)

define check_layouts
	@failed=0; \
	for layout in $(CHECK_LAYOUTS); do \
		stage=$${layout%%:*}; def=$${layout#*:}; \
		if [ $$stage = final ] && [ ! -e $$def ]; then echo "check-floorplan: no final layout yet"; continue; fi; \
		$(call timed,check-floorplan $$stage,CHECK_DEF=$$def CHECK_STAGE=$$stage $(CHECK)) || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef

# NETLIST CHECKS
# A scan shift through every chain and a four-state run after reset, both on
# the final netlist. NETLIST_RESULTS may name a copy of a results folder that
# holds 6_final.v and scan_chains.txt, which is then checked as it is.
NETLIST_RESULTS ?= $(RESULTS)
NETLIST_NEEDS = $(if $(filter $(RESULTS),$(NETLIST_RESULTS)),final)

.PHONY: scan-shift xprop xprop-rtl

scan-shift: $(NETLIST_NEEDS)
	@$(call timed,scan-shift,CHECK_BUILD=$(BUILD)/checks scripts/scan_shift_sim.sh \
		$(NETLIST_RESULTS)/6_final.v $(NETLIST_RESULTS)/scan_chains.txt)

xprop: $(NETLIST_NEEDS)
	@$(call timed,xprop,CHECK_BUILD=$(BUILD)/checks scripts/check_xprop.sh $(NETLIST_RESULTS)/6_final.v)

xprop-rtl:
	@$(call timed,xprop-rtl,CHECK_BUILD=$(BUILD)/checks scripts/check_xprop.sh)

# POWER AND GDS CHECKS
# GDS layers, strap shares and the early drop estimate, on the final layout.
# LAYOUT_RESULTS may name a copy of a results folder that holds 6_final.def
# and 6_final.gds, which is then checked as it is.
LAYOUT_RESULTS ?= $(RESULTS)
LAYOUT_NEEDS = $(if $(filter $(RESULTS),$(LAYOUT_RESULTS)),final)
PYTHON_EXE ?= python3
LAYOUT_CHECK = CHECK_BUILD=$(BUILD)/checks CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(LAYOUT_RESULTS)/6_final.def \
	openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: check-gds check-straps ir-estimate

check-gds: $(LAYOUT_NEEDS)
	@$(call timed,check-gds,$(PYTHON_EXE) scripts/check_gds_layers.py \
		$(LAYOUT_RESULTS)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt)

check-straps: $(LAYOUT_NEEDS)
	@$(call timed,check-straps,$(LAYOUT_CHECK) scripts/check_straps.tcl)

# The estimate also writes the bump feed points for sign-off's power.sources
# into $(BUILD)/checks/ir_estimate/sources.toml.
ir-estimate: $(LAYOUT_NEEDS)
	@$(call timed,ir-estimate,$(LAYOUT_CHECK) scripts/ir_estimate.tcl)

# WHOLE SIGN-OFF
# Every check of the sign-off command on the final layout, with its figures
# recorded in runs/signoff.csv, then the project's own scripts. It runs
# outside CI. Its run time and the peak memory of the sign-off command go to
# signoff_memory.txt in the build folder.
OWN_CHECKS = slack check-floorplan scan-shift xprop check-gds check-straps equiv

signoff: final signoff-views
	@status=0; \
	scripts/peak_memory.sh $(BUILD)/signoff_memory.txt \
		signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) --record || status=1; \
	for step in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

# EQUIVALENCE
# The final netlist, with its scan flops, buffers and clock tree, is proved
# equal to the RTL with scan_en and scan_mode held at 0, and only a complete
# proof passes. The hints that synthesis leaves guide the search, so a copy
# named by NETLIST_RESULTS needs its hints folder as well.
.PHONY: equiv

equiv: $(NETLIST_NEEDS)
	@$(call timed,equiv,EQUIVALENCE_THREADS=$(NUM_CORES) $(EQUIVALENCE) \
		$(NETLIST_RESULTS)/6_final.v $(NETLIST_RESULTS)/hints $(BUILD)/equiv)

# CONTINUOUS INTEGRATION
# Every step runs, whatever the one before it gave, and the last line counts
# them. The flow goes through detailed routing and the ECO to the final
# layout, whose slack is read in both modes at both corners and whose netlist
# is proved equal to the RTL. Both designs run side by side, each at its own
# thread count, once the platform and the sign-off views that they share are
# made. Coverage and mutants run on vtx alone.
TEST_STEPS = signoff-ci slack equiv early check-floorplan scan-shift xprop check-gds check-straps
SIGNOFF_CI_CHECKS_vtx = lock,design,bench,coverage,mutants
SIGNOFF_CI_CHECKS_vtx4 = lock,design,bench

# Sign-off reads the macros' Liberty without their energy tables, since the
# specification gives each macro's power and sign-off adds it.
SIGNOFF_VIEWS = build/signoff-views
signoff-views:
	@python3 scripts/macro_power_views.py $(SIGNOFF_VIEWS) \
		$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

signoff-ci: signoff-views
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS_$(DESIGN)) --out $(BUILD)/signoff-ci -j $(NUM_CORES)

.PHONY: test-design

test-design:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); result=PASS; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
		fi; \
		echo "test: $$result $(DESIGN) $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$(DESIGN): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each design's output goes to its own log, printed whole once both end.
test: platform signoff-views
	@mkdir -p build; \
	for design in $(DESIGNS); do \
		$(MAKE) --no-print-directory test-design DESIGN=$$design NUM_CORES=$$(case $$design in vtx) echo $(THREADS_vtx);; *) echo $(THREADS_vtx4);; esac) \
			> build/test_$$design.log 2>&1 & \
	done; \
	wait; \
	for design in $(DESIGNS); do cat build/test_$$design.log; done; \
	summary=$$(grep -h '^test: ' $(foreach design,$(DESIGNS),build/test_$(design).log)); \
	echo "$$summary"; \
	passed=$$(echo "$$summary" | grep -c '^test: PASS '); \
	failed=$$(echo "$$summary" | grep -c '^test: FAIL '); \
	expected=$(words $(foreach design,$(DESIGNS),$(TEST_STEPS))); \
	echo "$$passed passed, $$failed failed of $$expected"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$expected ]
