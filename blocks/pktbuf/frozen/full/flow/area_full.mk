export DIE_AREA = 0 0 1560 1200
export CORE_AREA = 30 30 1530 1170
export SRAM_PER_ROW = 3
# One SRAM row on each of the top and bottom edges and a back-to-back pair across the middle, 7.56 um apart
# (no cell row fits between them), so that no net to an SRAM pin crosses another SRAM
export SRAM_MIDDLE_PAIR = 1
export SRAM_CHANNEL = 7.56
# Signals between the two logic regions cross the middle pair in the column gaps, or over it on TopMetal1,
# the only upright layer left open over an SRAM
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_regions.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_blockages.tcl
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_unblock.tcl
# A cap on the detailed router's passes, so that a stalled route ends with its markers counted
export DETAILED_ROUTE_END_ITERATION = 40
