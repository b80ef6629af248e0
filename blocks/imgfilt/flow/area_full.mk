# Core sized from the synthesized cell area, doc/imgfilt.rst section Floorplan
export DIE_AREA = 0 0 1560 1470
export CORE_AREA = 30 30 1530 1440
export SRAM_CHANNEL = 7.56
