# Placement
# The clock tree and hold buffers add about 12% to the cells after
# placement, and at a density of 0.62 that left 43 bins of 5.4 um over 80%
# full and 35,675 violations after the router's first pass. The free area
# allows a lower target.
export PLACE_DENSITY = 0.52
export POST_GLOBAL_PLACE_TCL = $(ICB_FLOW_DIR)/global_place.tcl

# The detailed placement optimizer moves fence members out of their regions
# (DPL-0008), so it stays off.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(ICB_FLOW_DIR)/detail_place.tcl
