# OpenROAD-flow-scripts configuration of icb on ASAP7

export ICB_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ICB_ROOT := $(abspath $(ICB_FLOW_DIR)/..)

export DESIGN_NAME = icb
export DESIGN_NICKNAME = icb
export PLATFORM = asap7

# Libraries and macros
export ASAP7_USE_VT = LVT RVT SLVT

MACROS = fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so the same view serves both corners
# and the constraints derate it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(ICB_FLOW_DIR)/sdc/icb_flow.sdc
export ICB_SDC = $(SDC_FILE)

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(ICB_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE :=

# Floorplan: the outline comes from the standard-cell area of the scan
# netlist that it is sized for, at 52% utilization and 2:1. Heights snap to
# 2.16 um (rows and M4 tracks) and widths to 0.432 um (sites and M5 tracks),
# so that macros flush with the core edges sit on the routing grid.
export ICB_SIZED_CELL_AREA ?= 13700
ICB_MACRO_AREA = 5998
export ICB_UTILIZATION = 0.52
ICB_MARGIN = 2.16
ICB_CORE := $(shell awk 'BEGIN { area = ($(ICB_SIZED_CELL_AREA) + $(ICB_MACRO_AREA)) / $(ICB_UTILIZATION); \
  width = int(sqrt(2 * area) / 0.432 + 0.5) * 0.432; height = int(sqrt(area / 2) / 2.16 + 0.5) * 2.16; \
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

# Routing layers: signals on M2 to M7 over the M1 cell pins, supplies above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ICB_FLOW_DIR)/global_place.tcl

# The detailed placement optimizer moves fence members out of their regions
# (DPL-0008), so it stays off.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(ICB_FLOW_DIR)/detail_place.tcl

# Clock tree: the port budgets follow the tree, so timing repair waits for
# the constraints to be read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICB_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Final
export GDS_ALLOW_EMPTY = fake.*

# Reports: the stock metrics of each stage took five minutes at placement;
# scripts/report_timing.tcl gives the figures we read.
export SKIP_REPORT_METRICS = 1
