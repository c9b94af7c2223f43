# Floorplan: the outline comes from the standard-cell area of the scan
# netlist that it is sized for, at 52% utilization and about 2:1. The height
# snaps to 4.32 um, the M6 strap pitch, so that macros flush with the top and
# the bottom edge both lie under a strap; the width then keeps the area and
# snaps to 0.432 um (sites and M5 tracks).
export ICB_SIZED_CELL_AREA ?= 13040
ICB_MACRO_AREA = 5998
export ICB_UTILIZATION = 0.52
ICB_MARGIN = 2.16
ICB_CORE := $(shell awk 'BEGIN { area = ($(ICB_SIZED_CELL_AREA) + $(ICB_MACRO_AREA)) / $(ICB_UTILIZATION); \
  height = int(sqrt(area / 2) / 4.32 + 0.5) * 4.32; width = int(area / height / 0.432 + 0.5) * 0.432; \
  printf "%.3f %.3f", width, height }')
ICB_CORE_WIDTH = $(word 1,$(ICB_CORE))
ICB_CORE_HEIGHT = $(word 2,$(ICB_CORE))
export CORE_AREA = $(ICB_MARGIN) $(ICB_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(ICB_MARGIN) + $(ICB_CORE_WIDTH), $(ICB_MARGIN) + $(ICB_CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(ICB_MARGIN) + $(ICB_CORE_WIDTH), 2 * $(ICB_MARGIN) + $(ICB_CORE_HEIGHT) }')

# Bands: macros sit in the upper and lower bands, the mid band holds none.
export ICB_UPPER_BAND = 36
export ICB_LOWER_BAND = 44
export ICB_FENCE_WIDTH = 20

export FOOTPRINT_TCL = $(ICB_FLOW_DIR)/io_placement.tcl
export POST_FLOORPLAN_TCL = $(ICB_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ICB_FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(ICB_FLOW_DIR)/checks/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(ICB_FLOW_DIR)/pass_through.tcl
export PDN_TCL = $(ICB_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(ICB_FLOW_DIR)/checks/supplies.tcl
export LAYER_PARASITICS_FILE = $(ICB_FLOW_DIR)/setrc.tcl
