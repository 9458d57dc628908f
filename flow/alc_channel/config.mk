# Channel partition alc_channel, placed four times in the block

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = alc_channel
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist
include $(PROJECT_DIR)/flow/common.mk

export BLOCK_DIR = $(FLOW_DIR)/alc_channel
export FLOW_SDC = $(BLOCK_DIR)/flow.sdc
export SDC_FILE = $(BLOCK_DIR)/prescan.sdc

# Floorplan: the outline with a margin of about 10 um for the pins
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 10.08 11.34 $(call calc,$(PARTITION_WIDTH) - 10.08) $(call calc,$(PARTITION_HEIGHT) - 11.34)
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Routing: signals on Metal1 to Metal4, the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export FASTROUTE_TCL = $(BLOCK_DIR)/route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clock tree: port budgets follow the built tree
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
