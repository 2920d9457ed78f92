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
export TILE_HOLD_BUDGET ?= $(TILE_VIEWS)/mf_tile_hold_budget.tcl

SRAM_NAMES = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# the tile is read from its Liberty view only, because slang hands a black-boxed
# module's localparams to the cell as parameters
TOP_SOURCES = $(filter-out $(TOP_ROOT)/rtl/mf_pkg.sv $(TOP_ROOT)/rtl/mf_tile%,$(wildcard $(TOP_ROOT)/rtl/*.sv))
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/mf_pkg.sv $(TOP_SOURCES)
export TOP_FUNC_SDC = $(TOP_ROOT)/flow/constraints/enschede_mf_func.sdc
export SDC_FILE ?= $(TOP_ROOT)/flow/constraints/enschede_mf_flow.sdc
export TREE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# SLVT is left out of synthesis by the Makefile's list of unused cells, and the setup
# repairs after placement and the route ECO may use it on the paths that they repair.
export ASAP7_USE_VT = LVT RVT SLVT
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
# the revision's tie pairs get dont_touch before the dead logic and tie fanout passes
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/revision_keep.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The tiles' wells are tapped by the RVT tap cell, their first threshold voltage. The top
# places the same cell, so that sign-off's wells item, which knows tap cells by the masters
# of the top's own database, recognises the tiles' taps too.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# scan
# Flops on tck stay out of the chains. They are the TAP's (state, instruction, ir_shift,
# idcode_shift, status_shift, single_shift, mbist_request, tdo and tdo_en) and the tck side
# of u_mbist_status_sync, which have the asynchronous trst_n that no ASAP7 scan flop has.
export SCAN_SKIP_CLOCKS = tck
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/scripts/scan_swap.tcl

# placement
# A lower target spreads the logic tied to the window banks' pins out of the bank
# select gap, and its wires then cross the banks on M6.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# the spine is at a fifth of its area, so congestion is judged by a global route
# of the placed design rather than by the placer's own routability loop
export GPL_ROUTABILITY_DRIVEN = 0

# four chains of the top's own flops on scan_in[35:32], each on one clock, out along the
# spine from the west edge and back
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_COLUMNS = 2
export SCAN_EDGE = west
export SCAN_CLOCKS = clk:3 lite_clk:1
# then the broadcast's planned taps
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# setup repair with the top's registers clocked as late as the tiles' own
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Timing repair keeps every buffer, so that the broadcast's planned taps stay. The
# synthesis buffers on the broadcast, which buffer removal was for, are gone by then.
export SKIP_BUFFER_REMOVAL = 1

# Margins for repair at the tree and at global route. Run top-route-1 came out 18.6 ps
# short of setup and 4.2 ps short of hold at sign-off with 5 ps each, and 54 placement
# buffers over the slew limit once their routed wires were extracted. Run top-route-2,
# with 10 ps and a slew margin of 20%, came out 1.1 ps short of hold on four scan hops and
# had 8 pins up to 329 ps, buffers driving 120 to 160 um of routed wire. Hold keeps 6 ps
# everywhere and more on the classes of registers that the flow SDC names, which read
# up to 15.5 ps less at sign-off than at the tree in run release-1.1b.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6
export SLEW_MARGIN = 35
export CAP_MARGIN = 20

# clock tree
# own trunk and tile branches, the register tree from the tree builder, then repair
# once the port delays refer to the built tree
# BUFx12f is about 7 ps faster than BUFx12 at SS into the 20 fF of a trunk stage.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# the last setup misses after extraction are mended by threshold-voltage swaps on the
# routed database, before the final report writes it
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/scripts/route_eco.tcl
# and hold is read once more in each sign-off mode at the fast corner alone, and mended
# by swaps to a slower threshold voltage, with a margin for the difference between the
# flow's extraction and sign-off's: the routed top read 1.8 ps less hold in the flow
# than at sign-off in run release-1.1b, and the routed tile of run tile-trial-1.2d 3.3 ps
# more in the same one-corner check (4.31 ps) than at sign-off (1.00 ps)
export HOLD_ECO_SDCS = $(foreach mode,func shift mbist,$(TOP_ROOT)/flow/constraints/enschede_mf_$(mode).sdc)
export HOLD_ECO_MARGIN = 5
# registers whose setup the flow SDC reads with a margin until routing
export SETUP_CLASS_PINS = u_result/g_merge*/CLK

# routing: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# GDS
# The fakeram SRAMs come without a layout and stay empty in the GDS.
TILE_GDS ?= $(TOP_ROOT)/build/flow_tile/results/asap7/mf_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
