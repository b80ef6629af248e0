# hdrparse on ihp-sg13g2, stock flow with its own repair steps
export DESIGN_NAME = hdrparse
export DESIGN_NICKNAME = hdrparse
export PLATFORM = ihp-sg13g2

BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
HDRPARSE_CONFIG ?= full

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/flow/hdrparse.sdc
export HDRPARSE_SDC = $(SDC_FILE)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
ifeq ($(HDRPARSE_CONFIG),reduced)
export VERILOG_DEFINES = -D HDRPARSE_REDUCED
endif
export CORNERS = slow fast

# Floorplan
include $(BLOCK_DIR)/flow/area_$(HDRPARSE_CONFIG).mk
export MAKE_TRACKS = $(BLOCK_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/flow/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/flow/post_cts.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Routing and finish
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
