FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets this list
# with '=', so it is given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# the flow's own makefile runs serially, since its floorplan step writes files that no rule names
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

TILE_CONFIG = $(CURDIR)/flow/mf_tile/config.mk
TILE_WORK = $(CURDIR)/build/flow_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mf_tile/base
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)

TOP_CONFIG = $(CURDIR)/flow/enschede_mf/config.mk
TOP_WORK = $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/enschede_mf/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

.PHONY: all signoff tile-synth tile-floorplan tile-place tile-cells tile-abstract tile-early \
        top-synth top-early floorplan-check ci ci-top-function ci-tile-function \
        ci-tile ci-top clean-tile

all: tile-place top-synth

# tile
tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

# The flow's logs must name no missing object: each SDC command that matched
# nothing leaves one of these warnings.
tile-place: tile-floorplan
	$(TILE_FLOW) place
	! grep -H -E 'STA-(0349|0351|0353|0361|0363|0366)' $(TILE_WORK)/logs/asap7/mf_tile/base/*.log

# cells of each submodule at the first synthesis, from a hierarchical run of its own
tile-cells:
	$(TILE_FLOW) FLOW_VARIANT=cells SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	cat $(TILE_WORK)/reports/asap7/mf_tile/cells/synth_stat.txt

# timing views and abstract for the top, one corner a session so that the fast view
# keeps the fast clock to output
TILE_ABSTRACT_SOURCE ?= 3_place
tile-abstract: tile-place
	$(TILE_FLOW) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=slow do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=fast do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=typical do-generate_abstract

tile-early: tile-place
	signoff run signoff/mf_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/mf_tile.early

clean-tile:
	$(TILE_FLOW) clean_all

# top
top-synth: tile-abstract
	$(TOP_FLOW) synth

top-early: top-synth
	signoff run signoff/enschede_mf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/enschede_mf.early

# placed design and flow settings against the floorplan and scan targets; the bad
# configuration must fail on its routing layers, and a crash is no such failure
floorplan-check: tile-place
	openroad -python -exit scripts/check_floorplan.py $(TILE_RESULTS)/3_place.odb flow/mf_tile/config.mk
	openroad -python -exit scripts/check_floorplan.py $(TILE_RESULTS)/3_place.odb \
	  tests/cases/floorplan_bad_config.mk > $(TILE_WORK)/floorplan_bad.log 2>&1; test $$? -eq 1
	grep -q 'FAIL routing layers are M2 to M7' $(TILE_WORK)/floorplan_bad.log

# the test command: function checks of both levels beside the tile flow and the top's synthesis
ci:
	$(MAKE) -j4 ci-top-function ci-tile-function ci-tile ci-top

ci-top-function:
	signoff run signoff/enschede_mf.toml -j 3 --only lock,design,bench,mutants

ci-tile-function:
	signoff run signoff/mf_tile.toml -j 3 --only lock,design,bench,mutants

ci-tile: tile-early floorplan-check

ci-top: top-early

signoff: all
	signoff run signoff/mf_tile.toml
	signoff run signoff/enschede_mf.toml

# top floorplan, placement, congestion and bump list
.PHONY: top-floorplan top-place top-place-report top-congestion top-bumps

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-place-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/top_place_report.tcl TOP_STAGE=3_place RUN_LOG_NAME_STEM=top_place_report

top-congestion: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=top_global_route

# flow/enschede_mf/bumps.toml is generated from the power grid and committed
top-bumps: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=flow/enschede_mf/bumps.toml \
	  openroad -no_init -exit scripts/top_bumps.tcl
