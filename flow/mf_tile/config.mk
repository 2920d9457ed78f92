export DESIGN_NAME = mf_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
REPOSITORY := $(abspath $(TILE_FLOW)/../..)

# synthesis
export VERILOG_FILES ?= $(REPOSITORY)/rtl/mf_pkg.sv \
                        $(REPOSITORY)/rtl/mf_clock_gate.sv \
                        $(sort $(wildcard $(REPOSITORY)/rtl/mf_tile*.sv))
export SYNTH_HDL_FRONTEND = slang
export TILE_FUNC_SDC = $(REPOSITORY)/flow/constraints/mf_tile_func.sdc
export SDC_FILE = $(REPOSITORY)/flow/constraints/mf_tile_flow.sdc
export TREE_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 943

# the platform's adder map builds carry chains of FAx1 and HAxp5, slow at SS, so ABC
# maps the adders itself
export ADDER_MAP_FILE :=

# the flow repairs setup at the slow corner and hold at the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# size.tcl turns these into the figures that give 52% once the scan flops are in,
# with the aspect that keeps the top at 2:1
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.78
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/size.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(REPOSITORY)/scripts/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62

# four chains, one a quarter of the tile, down and up through four columns from the
# north edge that holds scan_in[3:0] and scan_out[3:0]
export SCAN_CHAINS = 4
export SCAN_COLUMNS = 4
export SCAN_EDGE = north
# then the spare groups
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/placed_checks.tcl

# clock tree
# LVT BUFx12 on M5 keeps the tile's insertion near the 250 ps that the clock plan gives it.
# The 228 leaf buffers drive about a dozen flops within 50 um (about 20 fF), which BUFx4f
# drives at under 30 ps of slew for a third of the BUFx12's internal power.
# Repair waits for the tree, so that the port delays refer to the built clock.
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L -sink_clustering_buffer BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# repair
# The last setup misses after extraction are mended by threshold-voltage swaps on the
# routed database, before the final report writes it.
export PRE_FINAL_REPORT_TCL = $(REPOSITORY)/scripts/route_eco.tcl
# Extraction reads the tile's paths up to 12 ps worse than the global route did
# (tile-route-1, tile-route-2), so setup keeps 15 ps.
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than alone, so
# the tile keeps 6 ps.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 6
