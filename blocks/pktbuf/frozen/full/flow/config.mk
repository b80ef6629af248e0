# pktbuf on ihp-sg13g2, stock flow with its own repair steps
export DESIGN_NAME = pktbuf
export DESIGN_NICKNAME = pktbuf
export PLATFORM = ihp-sg13g2

BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
PKTBUF_CONFIG ?= full

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/flow/pktbuf.sdc
export PKTBUF_SDC = $(SDC_FILE)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
ifeq ($(PKTBUF_CONFIG),reduced)
export VERILOG_DEFINES = -D PKTBUF_REDUCED
endif

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Floorplan
include $(BLOCK_DIR)/flow/area_$(PKTBUF_CONFIG).mk
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(BLOCK_DIR)/flow/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/flow/pdn.tcl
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
ifeq ($(PKTBUF_CONFIG),reduced)
# The reduced block only feeds CI, which has twenty minutes: repair stops at the worst 5% of endpoints.
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1
endif

# Routing and finish
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER ?= Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
