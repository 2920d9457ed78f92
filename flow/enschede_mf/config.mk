TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(TOP_ROOT)/flow/enschede_mf

export PLATFORM = asap7
export DESIGN_NAME = enschede_mf
export DESIGN_NICKNAME = enschede_mf
export NUM_CORES := 6

# hardened tile views from the tile flow
TILE_VIEWS ?= $(TOP_ROOT)/build/flow_tile/results/asap7/mf_tile/base
export TILE_LEF ?= $(TILE_VIEWS)/mf_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/mf_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/mf_tile_fast.lib

SRAM_NAMES = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# the tile is read from its Liberty view only, because slang hands a black-boxed
# module's localparams to the cell as parameters
TOP_SOURCES = $(filter-out $(TOP_ROOT)/rtl/mf_pkg.sv $(TOP_ROOT)/rtl/mf_tile%,$(wildcard $(TOP_ROOT)/rtl/*.sv))
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/mf_pkg.sv $(TOP_SOURCES)
export SDC_FILE ?= $(TOP_ROOT)/flow/constraints/enschede_mf_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)

# setup at SS, hold at FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# floorplan
# The tallest spine that keeps 2:1 and channels of 11.6 um before snapping. The edge
# leaves an even number of rows beside the spine, so that it centres on a row and both
# tile rows stay inside the core.
export TOP_SPINE = 64.53
export TOP_EDGE = 1.28
OUTLINE = $(PYTHON_EXE) $(TOP_ROOT)/scripts/top_outline.py --lef $(TILE_LEF) --spine $(TOP_SPINE) --edge $(TOP_EDGE)
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# A lower target spreads the logic tied to the window banks' pins out of the bank
# select gap, and its wires then cross the banks on M6.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# the spine is at a fifth of its area, so congestion is judged by a global route
# of the placed design rather than by the placer's own routability loop
export GPL_ROUTABILITY_DRIVEN = 0

# routing: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
