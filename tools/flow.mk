# SYNTHESIS
# gatesyn reads the design's description (DESIGN_JSON, from the project's
# root) and writes 1_2_yosys.v and 1_2_yosys.sdc into the folder that it is
# given.
SYNTHESIS = DESIGN_JSON=$(DESIGN_JSON) gatesyn tools/synth.tcl
SYNTHESIS_INPUTS = $(DESIGN_JSON) $(shell find rtl $(DESIGN_INCLUDE) -type f 2>/dev/null | sort) \
	tools/synth.tcl constraints/vtx_func.sdc

# PLACE AND ROUTE
# laypnr takes OpenROAD's commands and Tcl and runs the stock flow, but
# openroad can't read its databases, so layouts leave it as DEF.
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# laypnr foretells its extraction in the estimates on global routes once it
# has read the extraction rules. flow/pre_global_route.tcl sources this hook.
export ROUTE_ESTIMATES_TCL = $(CURDIR)/tools/estimates.tcl

# EQUIVALENCE
# eqcheck proves a netlist against gatesyn's reference of the RTL, guided by
# the stages that synthesis leaves. Arguments: netlist, stages, work folder.
EQUIVALENCE = tools/equivalence.sh
