FLOW_HOME ?= /opt/orfs/flow
# threads of each level's flow, pinned, since detailed routing differs with their number
TILE_CORES ?= 6
TOP_CORES ?= 12
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets this list
# with '=', so it is given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# the flow's own makefile runs serially, since its floorplan step writes files that no rule names
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DONT_USE_CELLS="$(DONT_USE)"
# the top keeps SLVT out of synthesis, and its repair scripts allow it again
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL"

TILE_CONFIG = $(CURDIR)/flow/mf_tile/config.mk
TILE_WORK = $(CURDIR)/build/flow_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mf_tile/base
TILE_FLOW = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)

TOP_CONFIG = $(CURDIR)/flow/enschede_mf/config.mk
TOP_WORK = $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/enschede_mf/base
TOP_FLOW = $(TOP_ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

.PHONY: all signoff tile-synth tile-floorplan tile-place tile-cells tile-abstract tile-early \
        tile-cts tile-cts-views tile-grt tile-route tile-gds tile-views \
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
# keeps the fast clock to output; they come from the routed tile once there is one
TILE_VIEWS_SOURCE ?= $(if $(wildcard $(TILE_RESULTS)/6_final.odb),6_final,3_place)
TILE_VIEWS = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mf_tile/views.tcl
define tile_views
	for corner in slow fast typical; do \
	  $(TILE_VIEWS) TILE_VIEWS_SOURCE=$(1) CORNERS=$$corner RUN_LOG_NAME_STEM=views_$(1)_$$corner || exit 1; \
	done
endef

tile-abstract: tile-place
	$(call tile_views,$(TILE_VIEWS_SOURCE))

# clock tree, routing and GDS
tile-cts: tile-place
	$(TILE_FLOW) cts

tile-cts-views: tile-cts
	$(call tile_views,4_cts)

tile-grt: tile-cts
	$(TILE_FLOW) grt

tile-route: tile-grt
	$(TILE_FLOW) route

# the GDS is written again without the writer's time stamps, so that a rebuild keeps its digest
GDS_STAMPS = $(PYTHON_EXE) $(CURDIR)/scripts/gds_stamps.py

tile-gds: tile-route
	$(TILE_FLOW) finish
	$(GDS_STAMPS) $(TILE_RESULTS)/6_final.gds

tile-views: tile-gds
	$(call tile_views,6_final)

tile-early: tile-place
	signoff run signoff/mf_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/mf_tile.early

clean-tile:
	$(TILE_FLOW) clean_all

# top
# The top reads the tile's views from TOP_TILE_VIEWS (the tile's results by default);
# TILE_DEPS names the tile stage that writes them, and may be emptied where the views
# were copied aside while the tile flow runs on.
TILE_DEPS ?= tile-abstract
TOP_TILE_VIEWS ?= $(TILE_RESULTS)
TOP_FLOW += TILE_VIEWS=$(TOP_TILE_VIEWS)

top-synth: $(TILE_DEPS)
	$(TOP_FLOW) synth

top-early: top-synth
	signoff run signoff/enschede_mf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/enschede_mf.early

# targets that sign-off does not measure, on a copy of the placed tile. A damaged copy
# with a bad configuration must fail every target for the planted reason, and a crash
# is no such failure.
TARGETS_WORK = $(CURDIR)/build/targets
TARGETS = openroad -python -exit scripts/check_targets.py
TARGETS_DAMAGE = openroad -python -exit tests/cases/targets_damage.py
TILE_TARGETS_STAGE ?= 3_place
define require_failures
	while read -r pattern; do \
	  grep -qE "$$pattern" $(1) || { echo "$(1) lacks $$pattern"; exit 1; }; \
	done < $(2)
	! grep -q 'could not' $(1)
endef

floorplan-check: tile-place
	mkdir -p $(TARGETS_WORK)
	cp $(TILE_RESULTS)/$(TILE_TARGETS_STAGE).odb $(TARGETS_WORK)/tile.odb
	$(TARGETS_DAMAGE) tile $(TARGETS_WORK)/tile.odb $(TARGETS_WORK)/tile_bad.odb
	$(TARGETS) tile $(TARGETS_WORK)/tile_bad.odb tests/cases/tile_bad_config.mk \
	  > $(TARGETS_WORK)/tile_bad.log 2>&1; test $$? -eq 1
	$(call require_failures,$(TARGETS_WORK)/tile_bad.log,tests/cases/tile_bad_failures.txt)
	TARGETS_FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb TARGETS_LATER_ODBS="$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/6_final.odb" \
	  $(TARGETS) tile $(TARGETS_WORK)/tile.odb flow/mf_tile/config.mk

# the test command: function checks of both levels and the MBIST fault runs beside the tile
# flow and the top's synthesis
ci:
	$(MAKE) -j5 ci-top-function ci-tile-function ci-tile ci-top mbist-fault

ci-top-function:
	signoff run signoff/enschede_mf.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

ci-tile-function:
	signoff run signoff/mf_tile.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile_function

ci-tile: tile-early floorplan-check

ci-top: top-early

# Every level is rebuilt to GDS, the tile first so that the top reads its routed views,
# and then sign-off (plain with --record, and --release) and the own checks run, in the
# order that scripts/signoff_all.sh gives, which lists the own checks. A failing check does not stop the others, and
# the target fails at the end if any did.
signoff:
	scripts/signoff_all.sh

# top floorplan, placement, congestion and bump list
.PHONY: top-floorplan top-place top-place-report top-congestion top-bumps \
        top-cts top-grt top-route top-gds

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

# the same targets on a copy of the placed top, with its own damaged copy and bad configuration
TOP_TARGETS_STAGE ?= 3_place
.PHONY: top-targets-check
top-targets-check: top-place
	mkdir -p $(TARGETS_WORK)
	cp $(TOP_RESULTS)/$(TOP_TARGETS_STAGE).odb $(TARGETS_WORK)/top.odb
	$(TARGETS_DAMAGE) top $(TARGETS_WORK)/top.odb $(TARGETS_WORK)/top_bad.odb
	$(TARGETS) top $(TARGETS_WORK)/top_bad.odb tests/cases/top_bad_config.mk \
	  > $(TARGETS_WORK)/top_bad.log 2>&1; test $$? -eq 1
	$(call require_failures,$(TARGETS_WORK)/top_bad.log,tests/cases/top_bad_failures.txt)
	$(TARGETS) top $(TARGETS_WORK)/top.odb flow/enschede_mf/config.mk

# clock tree, routing and GDS; the GDS takes the routed tile's
top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route

top-gds: top-route
	$(TOP_FLOW) finish
	$(GDS_STAMPS) $(TOP_RESULTS)/6_final.gds

# TILE_CLOCK_LATENCY (ps) clocks the top's registers as late as the tile's own, as the
# balanced tree will; take it from the tile's timing view
top-place-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/top_place_report.tcl TOP_STAGE=3_place RUN_LOG_NAME_STEM=top_place_report \
	  $(if $(TILE_CLOCK_LATENCY),TILE_CLOCK_LATENCY=$(TILE_CLOCK_LATENCY))

# the GUI, run offscreen, writes the layout and congestion pictures beside the report,
# and the small copies for the run records are drawn from the instance boxes and the map
TOP_REPORTS = $(TOP_WORK)/reports/asap7/enschede_mf/base
top-congestion: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/scripts/top_global_route.tcl \
	  RUN_LOG_NAME_STEM=top_global_route
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_BOXES=$(TOP_REPORTS)/top_boxes.txt \
	  openroad -no_init -exit scripts/layout_dump.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_png.py $(TOP_REPORTS)/top_boxes.txt $(TOP_REPORTS)/top_layout_small.png
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/congestion_png.py $(TOP_REPORTS)/top_congestion.csv \
	  $(TOP_REPORTS)/top_boxes.txt $(TOP_REPORTS)/top_congestion_small.png

# flow/enschede_mf/bumps.toml is generated from the power grid and committed
top-bumps: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=flow/enschede_mf/bumps.toml \
	  openroad -no_init -exit scripts/top_bumps.tcl

# Hand-off views of both levels from the databases that sign-off read, with sign-off's
# extraction. The tile's Liberty views and abstract are those that the top was signed off
# with. The top's are written one corner a session, since with several corners loaded
# every view gets the slow clock to output. Its configuration names no typical libraries,
# so that session is given them.
.PHONY: views
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_THREADS ?= 4
SIGNOFF_DIR = $(CURDIR)/build/signoff
TOP_VIEWS = $(TOP_ORFS) NUM_CORES=$(VIEWS_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/enschede_mf/views.tcl \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(TILE_VIEWS)/mf_tile_typical.lib'
VIEWS_TOP_SESSION = flow/enschede_mf/views.tcl on $(SIGNOFF_DIR)/enschede_mf/layout/final.odb \
  (sign-off's export of $(TOP_RESULTS)/6_final.odb)
VIEWS_REPORTS = $(SIGNOFF_DIR)/mf_tile/report.json $(SIGNOFF_DIR)/enschede_mf/report.json
VIEWS_MANIFEST = $(PYTHON_EXE) scripts/views_manifest.py
# a view and its source, noted for the manifest: level, name, source
view_source = printf '%s\t%s\n' $(2) "$(3)" >> $(VIEWS_DIR)/$(1)/sources.txt
view_copy = cp $(3) $(VIEWS_DIR)/$(1)/$(2) && $(call view_source,$(1),$(2),$(3))
# the routed database, its DEF and the GDS of each level are the start of a later ECO,
# which compares them with the manifest's digests

views:
	rm -rf $(VIEWS_DIR)/mf_tile $(VIEWS_DIR)/enschede_mf $(VIEWS_DIR)/logs
	mkdir -p $(VIEWS_DIR)/mf_tile $(VIEWS_DIR)/enschede_mf $(VIEWS_DIR)/logs

	$(call view_copy,mf_tile,mf_tile.odb,$(TILE_RESULTS)/6_final.odb)
	$(call view_copy,mf_tile,mf_tile.def,$(TILE_RESULTS)/6_final.def)
	$(call view_copy,mf_tile,mf_tile.gds,$(TILE_RESULTS)/6_final.gds)
	$(call view_copy,mf_tile,mf_tile.lef,$(TILE_RESULTS)/mf_tile.lef)
	$(call view_copy,mf_tile,mf_tile.v,$(TILE_RESULTS)/6_final.v)
	for corner in slow typical fast; do \
	  $(call view_copy,mf_tile,mf_tile_$$corner.lib,$(TILE_RESULTS)/mf_tile_$$corner.lib) || exit 1; \
	done
	for corner in SS TT FF; do \
	  $(call view_copy,mf_tile,mf_tile_$$corner.spef,$(SIGNOFF_DIR)/mf_tile/parasitics/$$corner.spef) || exit 1; \
	done
	for mode in func shift; do \
	  $(call view_copy,mf_tile,mf_tile_$$mode.sdc,flow/constraints/mf_tile_$$mode.sdc) || exit 1; \
	done
	$(VIEWS_MANIFEST) $(VIEWS_DIR)/mf_tile $(CURDIR) $(VIEWS_REPORTS)

	$(call view_copy,enschede_mf,enschede_mf.odb,$(TOP_RESULTS)/6_final.odb)
	$(call view_copy,enschede_mf,enschede_mf.def,$(TOP_RESULTS)/6_final.def)
	$(call view_copy,enschede_mf,enschede_mf.gds,$(TOP_RESULTS)/6_final.gds)
	$(call view_copy,enschede_mf,enschede_mf.v,$(TOP_RESULTS)/6_final.v)
	for corner in SS TT FF; do \
	  $(call view_copy,enschede_mf,enschede_mf_$$corner.spef,$(SIGNOFF_DIR)/enschede_mf/parasitics/$$corner.spef) || exit 1; \
	done
	for mode in func shift mbist; do \
	  $(call view_copy,enschede_mf,enschede_mf_$$mode.sdc,flow/constraints/enschede_mf_$$mode.sdc) || exit 1; \
	done
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; extraction=$(SIGNOFF_DIR)/enschede_mf/parasitics/$${pair#*:}.spef; \
	  log=$(VIEWS_DIR)/logs/enschede_mf_$$corner.log; \
	  test -f $$extraction || { echo "$$extraction is missing"; exit 1; }; \
	  $(TOP_VIEWS) CORNERS=$$corner VIEWS_ODB=$(SIGNOFF_DIR)/enschede_mf/layout/final.odb \
	    VIEWS_SPEF=$$extraction VIEWS_OUT=$(VIEWS_DIR)/enschede_mf \
	    RUN_LOG_NAME_STEM=views_$$corner > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  $(call view_source,enschede_mf,enschede_mf_$$corner.lib,$(VIEWS_TOP_SESSION) with $$extraction); \
	done
	$(call view_source,enschede_mf,enschede_mf.lef,$(VIEWS_TOP_SESSION))
	$(VIEWS_MANIFEST) $(VIEWS_DIR)/enschede_mf $(CURDIR) $(VIEWS_REPORTS)

# Metal-only ECO of the top on its base database. Its start must equal the base in the
# manifest of make views, or it stops. The edits reconnect cells, the touched nets are
# routed again, and the flow's report and GDS steps run in a variant of their own without
# the route ECO, whose threshold-voltage swaps and hold pass would change base layers.
.PHONY: eco-top eco-checkout
ECO_VARIANT ?= eco
ECO_EDITS ?= eco/revision_2.edits
ECO_PATCH ?= eco/revision_2.patch
ECO_START ?= $(TOP_RESULTS)
ECO_VIEWS ?= $(VIEWS_DIR)/enschede_mf
ECO_RESULTS = $(TOP_WORK)/results/asap7/enschede_mf/$(ECO_VARIANT)
ECO_LOGS = $(TOP_WORK)/logs/asap7/enschede_mf/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) PRE_FINAL_REPORT_TCL= HOLD_ECO_SDCS=
ECO_CHECKOUT ?= $(CURDIR)/build/eco/checkout

# The database itself is not compared: the router numbers its pin access points in the
# order that its threads find them, so that two builds of one layout differ there. The DEF,
# written from it, and the netlist and the GDS repeat.
ECO_START_CHECK = $(PYTHON_EXE) scripts/eco_start.py
ECO_START_FILES = enschede_mf.def=$(ECO_START)/6_final.def enschede_mf.v=$(ECO_START)/6_final.v \
  enschede_mf.gds=$(ECO_START)/6_final.gds

# a manifest with another digest of the DEF must stop the stage
eco-top:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(PYTHON_EXE) tests/cases/eco_manifest_damage.py $(ECO_VIEWS)/manifest.txt $(ECO_LOGS)/manifest_bad.txt
	$(ECO_START_CHECK) $(ECO_LOGS)/manifest_bad.txt $(ECO_START_FILES) > $(ECO_LOGS)/start_bad.log; test $$? -eq 1
	grep -q '^FAIL eco start: .*6_final.def is ' $(ECO_LOGS)/start_bad.log
	$(ECO_START_CHECK) $(ECO_VIEWS)/manifest.txt $(ECO_START_FILES)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	for mode in func shift mbist; do \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_hold_pins.tcl RUN_LOG_NAME_STEM=6_0_hold_$$mode \
	    ECO_HOLD_ODB=$(ECO_RESULTS)/6_0_start.odb ECO_HOLD_SPEF=$(ECO_VIEWS)/enschede_mf_FF.spef \
	    ECO_HOLD_SDC=$(CURDIR)/flow/constraints/enschede_mf_$$mode.sdc ECO_HOLD_OUT=$(ECO_RESULTS)/6_0_hold_$$mode.txt || exit 1; \
	done
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_HOLD_PINS="$(foreach mode,func shift mbist,$(ECO_RESULTS)/6_0_hold_$(mode).txt)"
	$(ECO_FLOW) do-6_report do-gds
	$(GDS_STAMPS) $(ECO_RESULTS)/6_final.gds

# the ECO's RTL, a copy of the checkout with the patch applied, for its rtl and equiv items
eco-checkout:
	rm -rf $(ECO_CHECKOUT)
	mkdir -p $(ECO_CHECKOUT)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_CHECKOUT)
	patch -d $(ECO_CHECKOUT) -p1 < $(ECO_PATCH)

# own checks that signoff does not make
.PHONY: xcheck latency mbist-fault
xcheck:
	scripts/xcheck.sh

# MBIST on SRAM models with one stuck bit: each fault is reported in its SRAM's fail bit
mbist-fault:
	scripts/mbist_fault.sh

latency:
	scripts/latency.sh

# Every match bit and run counter of the tiles must toggle in each cycle of the virus
# run's window. The sustained run, measured the same way, must fail, and a run that
# can't be measured exits with 2, which is no such failure.
.PHONY: virus-toggle
TOGGLE_DIR = $(CURDIR)/build/virus_toggle
virus-toggle:
	mkdir -p $(TOGGLE_DIR)
	$(PYTHON_EXE) scripts/virus_toggle.py workload > $(TOGGLE_DIR)/workload.log; status=$$?; \
	  cat $(TOGGLE_DIR)/workload.log; test $$status -eq 1
	grep -q '^TOGGLE FAIL workload: ' $(TOGGLE_DIR)/workload.log
	$(PYTHON_EXE) scripts/virus_toggle.py virus

# scan shift through every chain of the routed netlists; the tile's netlist with one SI
# left open must fail on its trace, and with one SE tied low on its simulation
.PHONY: scan-shift scan-shift-tile scan-shift-top
SCAN_DIR = $(CURDIR)/build/scan_shift

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_DIR)/tile $(TILE_RESULTS)/6_final.v
	$(PYTHON_EXE) tests/cases/scan_bad_netlist.py $(TILE_RESULTS)/6_final.v $(SCAN_DIR)/bad
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_DIR)/si_cut $(SCAN_DIR)/bad/si_cut.v > $(SCAN_DIR)/si_cut.log; test $$? -eq 1
	grep -q 'reaches no scan input' $(SCAN_DIR)/si_cut.log
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_DIR)/se_low $(SCAN_DIR)/bad/se_low.v > $(SCAN_DIR)/se_low.log; test $$? -eq 1
	grep -q '^chain .*: FAIL$$' $(SCAN_DIR)/se_low.log

scan-shift-top:
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_DIR)/top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v

# spare groups of both levels, by kind, ties, scan, clock and distance; a copy of the tile
# without its centre group must fail on the count of groups and on the distance
.PHONY: spares
SPARES_DIR = $(CURDIR)/build/spares
SPARES_STAGE ?= 6_final
SPARES = openroad -python -exit scripts/spare_check.py
spares:
	mkdir -p $(SPARES_DIR)
	openroad -python -exit tests/cases/spares_damage.py $(TILE_RESULTS)/$(SPARES_STAGE).odb $(SPARES_DIR)/tile_bad.odb g1_1
	$(SPARES) tile $(SPARES_DIR)/tile_bad.odb > $(SPARES_DIR)/tile_bad.log 2>&1; test $$? -eq 1
	grep -q '^FAIL groups: 8 groups' $(SPARES_DIR)/tile_bad.log
	grep -q '^FAIL distance: ' $(SPARES_DIR)/tile_bad.log
	$(SPARES) tile $(TILE_RESULTS)/$(SPARES_STAGE).odb > $(SPARES_DIR)/tile.log 2>&1; status=$$?; cat $(SPARES_DIR)/tile.log; \
	$(SPARES) top $(TOP_RESULTS)/$(SPARES_STAGE).odb > $(SPARES_DIR)/top.log 2>&1 || status=1; cat $(SPARES_DIR)/top.log; \
	exit $$status

# flat timing and clock tree across the tiles and the top, in sta with one corner a session
.PHONY: flat-timing clock-tree-report
FLAT_DIR = build/flat_timing
CLOCK_DIR = build/clock_tree
FLAT_FROM ?= signoff
FLAT_THREADS ?= 2
FLAT_INPUTS_flow = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef
# the development switches are cleared, so that no estimate passes here
FLAT_ENV = FLAT_WITHOUT_SPEF= FLAT_SDC= CLOCK_TREE_LIMITS= BOUNDARY_LIMITS= $(FLAT_INPUTS_$(FLAT_FROM))
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# every mode at SS for setup and at FF for hold, then the tight SDC, which must fail on
# setup; every case runs, and the target fails at the end if any of them failed
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.result
	status=0; \
	for corner in SS FF; do for mode in func shift mbist; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR) $(FLAT_STA) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS|ESTIMATE) ' $(FLAT_DIR)/$${mode}_$$corner.log; \
	  test -f $(FLAT_DIR)/$${mode}_$$corner.result || echo "$$mode $$corner no result FAIL" > $(FLAT_DIR)/$${mode}_$$corner.result; \
	done; done; \
	{ printf '%-6s %-6s %-5s %9s %10s %7s %s\n' mode corner check worst_ps tns_ps failing verdict; \
	  cat $(FLAT_DIR)/func_SS.result $(FLAT_DIR)/shift_SS.result $(FLAT_DIR)/mbist_SS.result \
	      $(FLAT_DIR)/func_FF.result $(FLAT_DIR)/shift_FF.result $(FLAT_DIR)/mbist_FF.result; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	$(FLAT_ENV) FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_OUT=$(FLAT_DIR)/tight \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/tight.log 2>&1; tight=$$?; \
	if [ $$tight -eq 1 ] && grep -q '^FAIL func SS setup slack -' $(FLAT_DIR)/tight.log; then \
	  echo "tight SDC fails on setup, as it must"; \
	else echo "tight SDC did not fail on setup (exit $$tight) FAIL"; status=1; fi; \
	exit $$status

# insertion and skew of clk over every register, judged at SS, and the tight limits must fail
clock-tree-report:
	mkdir -p $(CLOCK_DIR)
	$(FLAT_ENV) FLAT_CORNER=FF FLAT_OUT=$(CLOCK_DIR) $(FLAT_STA) scripts/clock_tree_report.tcl > $(CLOCK_DIR)/FF.log 2>&1
	grep -E -A16 '^level ' $(CLOCK_DIR)/FF.log
	$(FLAT_ENV) FLAT_CORNER=SS FLAT_OUT=$(CLOCK_DIR) $(FLAT_STA) scripts/clock_tree_report.tcl > $(CLOCK_DIR)/SS.log 2>&1; \
	  status=$$?; grep -E -A16 '^level ' $(CLOCK_DIR)/SS.log; grep -E '^(FAIL|PASS) ' $(CLOCK_DIR)/SS.log; exit $$status
	$(FLAT_ENV) FLAT_CORNER=SS FLAT_OUT=$(CLOCK_DIR)/tight CLOCK_TREE_LIMITS=tests/cases/clock_tree_tight_limits.tcl \
	  $(FLAT_STA) scripts/clock_tree_report.tcl > $(CLOCK_DIR)/tight.log 2>&1; test $$? -eq 1
	grep -q '^FAIL clock tree at SS' $(CLOCK_DIR)/tight.log

# Every chunk, block and scan input of every tile must reach the tile at FF at least its
# boundary hold budget after the tile's mean register clock, and the tight budgets must fail.
.PHONY: boundary-margin
BOUNDARY_DIR = build/boundary
boundary-margin:
	mkdir -p $(BOUNDARY_DIR)/tight
	$(FLAT_ENV) FLAT_CORNER=FF FLAT_OUT=$(BOUNDARY_DIR)/tight BOUNDARY_LIMITS=tests/cases/boundary_tight_limits.tcl \
	  $(FLAT_STA) scripts/boundary_margin.tcl > $(BOUNDARY_DIR)/tight.log 2>&1 & tight=$$!; \
	$(FLAT_ENV) FLAT_CORNER=FF FLAT_OUT=$(BOUNDARY_DIR) $(FLAT_STA) scripts/boundary_margin.tcl > $(BOUNDARY_DIR)/FF.log 2>&1; \
	  status=$$?; wait $$tight; tight_status=$$?; \
	grep -E -A64 '^tile ' $(BOUNDARY_DIR)/FF.log; grep -E '^(FAIL|PASS|ESTIMATE) ' $(BOUNDARY_DIR)/FF.log; \
	if [ $$tight_status -eq 1 ] && grep -q '^FAIL boundary at FF' $(BOUNDARY_DIR)/tight.log; then \
	  echo "tight budgets fail, as they must"; \
	else echo "tight budgets did not fail (exit $$tight_status) FAIL"; status=1; fi; \
	exit $$status

# IR maps of the virus run and of the sustained run at both levels, drawn from the
# voltages of sign-off's ir check; the sustained run repeats power and IR on its workload.
# The steps are an eighth of each level's share of the drop (0.6% and 1.8% of 0.7 V).
# IR_SUSTAINED_DEPS may be emptied where the sustained runs were made beside sign-off.
.PHONY: ir-maps ir-sustained ir-sustained-tile ir-sustained-top
IR_MAPS = $(CURDIR)/build/ir_maps
IR_SUSTAINED_DEPS ?= ir-sustained

ir-sustained: ir-sustained-tile ir-sustained-top

ir-sustained-tile:
	signoff run signoff/mf_tile.toml -D workload=workload -j 2 --only power,ir --out build/signoff/mf_tile_sustained

# the top counts each tile at the tile's sustained power, taken from its report
SUSTAINED_TILE_POWER = build/ir_sustained/mf_tile_power.toml

ir-sustained-top: ir-sustained-tile
	mkdir -p $(dir $(SUSTAINED_TILE_POWER))
	$(PYTHON_EXE) scripts/sustained_tile_power.py build/signoff/mf_tile_sustained/report.json \
	  build/flow_tile/results/asap7/mf_tile/base/6_final.odb $(SUSTAINED_TILE_POWER)
	signoff run signoff/enschede_mf_sustained.toml -D workload=workload -j 2 --only power,ir --out build/signoff/enschede_mf_sustained

ir-maps: $(IR_SUSTAINED_DEPS)
	mkdir -p $(IR_MAPS)
	for level in mf_tile:0.525:1.0 enschede_mf:1.575:2.0; do \
	  name=$${level%%:*}; rest=$${level#*:}; step=$${rest%%:*}; bin=$${rest#*:}; \
	  for run in $$name $${name}_sustained; do \
	    for rail in VDD:0.70 VSS:0.0; do \
	      net=$${rail%%:*}; volts=$${rail#*:}; \
	      $(PYTHON_EXE) scripts/ir_map.py build/signoff/$$run/ir/$$net.voltage.csv $$volts $$step $$bin - \
	        $(IR_MAPS)/$${run}_$$net.png || exit 1; \
	    done; \
	  done; \
	done

# Sign-off holds each level to its own share and never adds them. Here the worst drops
# of tile and top at the virus are added per rail, taken at 1.25 times the power and
# held to 3%. The hand-written pair of reports must fail on VDD.
.PHONY: ir-budget
IR_BUDGET_DIR = $(CURDIR)/build/ir_budget
ir-budget:
	mkdir -p $(IR_BUDGET_DIR)
	$(PYTHON_EXE) scripts/ir_budget.py tests/cases/ir_budget_bad_tile.json tests/cases/ir_budget_bad_top.json \
	  > $(IR_BUDGET_DIR)/bad.log; status=$$?; cat $(IR_BUDGET_DIR)/bad.log; test $$status -eq 1
	grep -qE '^VDD +0\.5500 +1\.9500 +2\.5000 +3\.1250 +FAIL$$' $(IR_BUDGET_DIR)/bad.log
	$(PYTHON_EXE) scripts/ir_budget.py build/signoff/mf_tile/report.json build/signoff/enschede_mf/report.json

# early static IR estimate on the placed tile and top, with maps in build/ir
.PHONY: ir-estimate
IR_DIR = $(CURDIR)/build/ir
IR_TILE_STAGE ?= 4_cts
IR_TOP_VARIANT ?= base
IR_TOP_RESULTS = $(TOP_WORK)/results/asap7/enschede_mf/$(IR_TOP_VARIANT)
IR_TOP_STAGE ?= 3_place
# sign-off's power per instance and the tile's sign-off power, where a run has made them;
# otherwise every net toggles once a cycle
IR_POWER ?= $(wildcard $(CURDIR)/build/signoff/enschede_mf/power/instances.tsv)
IR_TILE_REPORT = $(wildcard $(CURDIR)/build/signoff/mf_tile/report.json)
IR_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=2 IR_OUT=$(IR_DIR) openroad -no_init -exit scripts/ir_estimate.tcl

# the databases are copied first, because the flows rewrite them while this runs
ir-estimate:
	mkdir -p $(IR_DIR)
	cp $(TILE_RESULTS)/$(IR_TILE_STAGE).odb $(IR_DIR)/tile.odb
	cp $(TILE_RESULTS)/$(IR_TILE_STAGE).sdc $(IR_DIR)/tile.sdc
	cp $(TILE_RESULTS)/mf_tile_typical.lib $(IR_DIR)/mf_tile_typical.lib
	cp $(IR_TOP_RESULTS)/$(IR_TOP_STAGE).odb $(IR_DIR)/top.odb
	cp $(IR_TOP_RESULTS)/$(IR_TOP_STAGE).sdc $(IR_DIR)/top.sdc
	IR_LEVEL=tile IR_ODB=$(IR_DIR)/tile.odb IR_SDC=$(IR_DIR)/tile.sdc $(IR_RUN) > $(IR_DIR)/tile.log
	IR_LEVEL=top IR_ODB=$(IR_DIR)/top.odb IR_SDC=$(IR_DIR)/top.sdc IR_POWER=$(IR_POWER) \
	  TILE_LIB=$(IR_DIR)/mf_tile_typical.lib BUMPS=flow/enschede_mf/bumps.toml \
	  TILE_MW=$$($(if $(IR_TILE_REPORT),$(PYTHON_EXE) -c 'import json; import sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_TILE_REPORT),awk '$$1 == "Total" { print $$5 * 1000 }' $(IR_DIR)/tile.power.rpt)) \
	  $(IR_RUN) > $(IR_DIR)/top.log
	for rail in VDD:0.70 VSS:0.0; do \
	  net=$${rail%:*}; volts=$${rail#*:}; \
	  $(PYTHON_EXE) scripts/ir_map.py $(IR_DIR)/tile.$$net.voltage.csv $$volts 1.25 1.0 - $(IR_DIR)/tile_$$net.png && \
	  $(PYTHON_EXE) scripts/ir_map.py $(IR_DIR)/top.$$net.voltage.csv $$volts 3.75 2.0 $(IR_DIR)/top.macros.txt $(IR_DIR)/top_$$net.png || exit 1; \
	done

# Sign-off's wells item at the top counts the tiles' n-wells but not their tap cells, so
# this check stands in: every n-well of the top's GDS, tiles flattened, must touch a tap
# cell, and a copy whose tile has lost its taps must fail.
.PHONY: wells-check
WELLS_DIR = $(CURDIR)/build/wells
wells-check:
	mkdir -p $(WELLS_DIR)
	$(PYTHON_EXE) tests/cases/wells_damage.py $(TOP_RESULTS)/6_final.gds $(WELLS_DIR)/tile_without_taps.gds mf_tile
	$(PYTHON_EXE) scripts/wells_check.py $(WELLS_DIR)/tile_without_taps.gds > $(WELLS_DIR)/bad.log; test $$? -eq 1
	grep -q '^FAIL wells: [1-9]' $(WELLS_DIR)/bad.log
	$(PYTHON_EXE) scripts/wells_check.py $(TOP_RESULTS)/6_final.gds

# power and cell count of each level by cell class, from sign-off's virus and sustained runs
.PHONY: power-breakdown
BREAKDOWN_BUILD ?= build
BREAKDOWN_DIR ?= $(CURDIR)/build/power_breakdown
power-breakdown:
	openroad -python -exit -no_init -no_splash -threads 1 scripts/power_breakdown.py $(BREAKDOWN_BUILD) $(BREAKDOWN_DIR)

# buffers, wire and buffer power of the chunk broadcast and the block data on the routed top
.PHONY: broadcast-report
BROADCAST_ODB ?= $(SIGNOFF_DIR)/enschede_mf/layout/final.odb
BROADCAST_POWER ?= $(SIGNOFF_DIR)/enschede_mf/power/instances.tsv
broadcast-report:
	mkdir -p $(BREAKDOWN_DIR)
	openroad -python -exit -no_init -no_splash -threads 1 scripts/broadcast_report.py $(BROADCAST_ODB) $(BROADCAST_POWER) \
	  > $(BREAKDOWN_DIR)/broadcast.txt; status=$$?; cat $(BREAKDOWN_DIR)/broadcast.txt; exit $$status
