# ORFS design configuration for the block fhtx on ASAP7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = fhtx
export DESIGN_NICKNAME = fhtx

# Sources
# The macro models under rtl/macros are simulation views only. Synthesis sees
# the kit macros as black boxes through their Liberty files.
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES      ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND  = slang

# The functional constraints drive every stage
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fhtx_func.sdc

# Macros
MACRO_NAMES = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# Neither fake macro has a layout, so the GDS merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps against SS, because the platform's default corner is FF. The
# macros have a typical view only, so the same file stands in both corners and
# the constraints put a derate on it.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages
# LVT comes first, so flops, clock buffers, ties and taps are LVT. SLVT is
# loaded for repair only: synthesis gets it as a dont-use (see the Makefile),
# which keeps its share well below the 35% limit.
export ASAP7_USE_VT = LVT RVT SLVT

# Stage settings
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk

# Parasitics
# The clock estimate takes a model fitted to an extracted layout, in place of
# the platform's 51 ohm/um (flow/set_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Routing
# Signals route on M1 to M7, as specified. M1 carries only the cells' own
# pins, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run control
# Eight threads is the machine's share for one flow run. A fixed router seed
# makes a rerun of the same database give the same layout.
export NUM_CORES = 8
export OR_SEED   = 42
