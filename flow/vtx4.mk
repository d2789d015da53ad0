# Four lanes, 38 macros
export DESIGN_NICKNAME = vtx4

# FIXED OUTLINE
export DIE_WIDTH = 412.56

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
