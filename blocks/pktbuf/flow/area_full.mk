export DIE_AREA = 0 0 1460 1200
export CORE_AREA = 30 30 1430 1170
export SRAM_PER_ROW = 3
export SRAM_CHANNEL = 100
# Signals cross the SRAM rows on TopMetal1, because the stacked rows leave no other upright layer over them
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_regions.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_blockages.tcl
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/flow/sram_route_unblock.tcl
