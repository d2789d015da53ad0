# Three lanes, 32 macros
export DESIGN_NICKNAME = vtx

# FIXED OUTLINE
export DIE_WIDTH = 387.72

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
