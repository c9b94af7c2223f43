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

# Routing layers: signals on M2 to M7 over the M1 cell pins, supplies above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports: the stock metrics of each stage took five minutes at placement;
# scripts/report_timing.tcl gives the figures we read.
export SKIP_REPORT_METRICS = 1

# Settings by stage
include $(ICB_FLOW_DIR)/floorplan.mk
include $(ICB_FLOW_DIR)/place.mk
include $(ICB_FLOW_DIR)/cts.mk
include $(ICB_FLOW_DIR)/route.mk
