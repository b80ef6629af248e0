# Core sized from the synthesized cell area, doc/imgfilt.rst section Floorplan
export DIE_AREA = 0 0 860 730
export CORE_AREA = 30 30 830 700
