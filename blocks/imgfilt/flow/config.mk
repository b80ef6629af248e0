# imgfilt on ihp-sg13g2, stock flow with its own repair steps
export DESIGN_NAME = imgfilt
export DESIGN_NICKNAME = imgfilt
export PLATFORM = ihp-sg13g2

BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
IMGFILT_CONFIG ?= full

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/flow/imgfilt.sdc
export IMGFILT_SDC = $(SDC_FILE)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
ifeq ($(IMGFILT_CONFIG),reduced)
export VERILOG_DEFINES = -D IMGFILT_REDUCED
endif

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Floorplan
include $(BLOCK_DIR)/flow/area_$(IMGFILT_CONFIG).mk
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(BLOCK_DIR)/flow/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(BLOCK_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/flow/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.74
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree
# The flags are written out, since CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE. With the stock
# macro clustering the eight SRAMs shared branches across the die and were clocked 0.6 ns after the registers
# that take their read data; one branch each cut that to 0.5 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -macro_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/flow/post_cts.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Routing and finish
# The global routes may end a gcell or two over by one track, which stops the stock flow (GRT-0116); the
# detailed router clears such overflow, and its markers are counted. global_route.tcl passes the flag to the
# incremental routes after the repairs as well.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_blockages.tcl
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_unblock.tcl
export DETAILED_ROUTE_END_ITERATION = 40
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
