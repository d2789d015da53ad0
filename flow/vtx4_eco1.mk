# ECO 1 on vtx4's routed layout: the same settings, in a build and results
# folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))vtx4.mk
export DESIGN_NICKNAME = vtx4_eco1
