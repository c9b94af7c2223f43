# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ICB_FLOW_DIR)/global_place.tcl

# The detailed placement optimizer moves fence members out of their regions
# (DPL-0008), so it stays off.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(ICB_FLOW_DIR)/detail_place.tcl
