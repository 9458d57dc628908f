# Block top brodnica_alc: its own logic and snapshot banks, four alc_channel partitions

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = brodnica_alc
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(PROJECT_DIR)/flow/common.mk

export BLOCK_DIR = $(FLOW_DIR)/brodnica_alc
export FLOW_SDC = $(BLOCK_DIR)/flow.sdc
export SDC_FILE = $(BLOCK_DIR)/prescan.sdc

# The partition is a hardened block: synthesis leaves it black, and later stages
# read its views
export SYNTH_BLACKBOXES = alc_channel
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/alc_channel/views/place
PARTITION_GDS ?= $(PROJECT_DIR)/build/flow/alc_channel/results/ihp-sg13g2/alc_channel/base/6_final.gds
export ADDITIONAL_GDS += $(wildcard $(PARTITION_GDS))
export ADDITIONAL_LEFS += $(wildcard $(PARTITION_VIEWS)/alc_channel.lef)
export ADDITIONAL_SLOW_LIBS += $(wildcard $(PARTITION_VIEWS)/alc_channel_slow.lib)
export ADDITIONAL_FAST_LIBS += $(wildcard $(PARTITION_VIEWS)/alc_channel_fast.lib)
export ADDITIONAL_TYP_LIBS += $(wildcard $(PARTITION_VIEWS)/alc_channel_typ.lib)

# Floorplan: a north strip of 420 um over four partitions with channels just under
# 30 um between and beside them
TOP_WIDTH = $(call calc,$(PARTITION_WIDTH) + 2 * 29.76)
TOP_HEIGHT = $(call calc,4 * $(PARTITION_HEIGHT) + 5 * 29.5 + 420)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 4.8 3.78 $(call calc,$(TOP_WIDTH) - 4.8) $(call calc,$(TOP_HEIGHT) - 3.78)
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Routing: signals up to Metal5, the grid on TopMetal1 and TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(BLOCK_DIR)/route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# Placement. The top's own cells (about 350,000 um2) must fit in the north strip beside
# the snapshot banks, which has about 590,000 um2 free. At a density of 0.55 they did not,
# and the engine spread down the side channels. The routability mode reads the tiles over
# the partitions, whose blockages fill the signal layers, as overflowed (64% to 84% of all
# tiles) and inflates every cell, so it is off here.
export PLACE_DENSITY = 0.72
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl

# Clock tree
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
