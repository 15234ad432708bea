# =============================================================================
# flow.mk  ORFS targets of the ganymede_mxu top level
# =============================================================================

TOP_NUM_CORES      ?= 10
TOP_WORK_HOME      ?= $(CURDIR)/build/ganymede_mxu
TOP_TILE_ABSTRACT  ?= $(CURDIR)/build/views/mxu_tile

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin is
# barred here on the command line.
TOP_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(CURDIR)/flow/ganymede_mxu/config.mk \
                        WORK_HOME=$(TOP_WORK_HOME) \
                        TILE_ABSTRACT_DIR=$(TOP_TILE_ABSTRACT) \
                        NUM_CORES=$(TOP_NUM_CORES) \
                        DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_ABSTRACT_FILES  = $(addprefix $(TOP_TILE_ABSTRACT)/, mxu_tile.lef mxu_tile_slow.lib mxu_tile_fast.lib)

# =============================================================================
# Stage inputs
# =============================================================================

# A stage runs again when the content of one of its inputs changes (stage.py).
TOP_R              := results/asap7/ganymede_mxu/base
TOP_L              := logs/asap7/ganymede_mxu/base
TOP_VALUES          = $(TOP_NUM_CORES) $(TOP_DONT_USE) $(FLOW_HOME)
TOP_FLOW            = $(CURDIR)/flow/ganymede_mxu
TOP_TILE_TIMING     = $(addprefix $(TOP_TILE_ABSTRACT)/mxu_tile_, slow.lib typ.lib fast.lib)
TOP_SETTINGS        = $(TOP_FLOW)/config.mk $(TOP_FLOW)/flow.sdc $(TOP_FLOW)/wire_rc.tcl \
                      constraints/ganymede_mxu.func.sdc $(TOP_TILE_TIMING)

TOP_PLACE_INPUTS    = $(TOP_SETTINGS) $(wildcard rtl/*.sv) $(TOP_TILE_ABSTRACT)/mxu_tile.lef \
                      $(addprefix $(TOP_FLOW)/, die_area.tcl geometry.tcl pin_placement.tcl macro_placement.tcl \
                        spine_blockages.tcl power_grid.tcl post_pdn.tcl pre_global_place.tcl post_global_place.tcl) \
                      flow/scan/scan_replace.tcl flow/scan/scan_stitch.tcl flow/scan/ganymede_mxu.tcl
TOP_PLACE_RESULTS   = $(TOP_R)/1_* $(TOP_R)/2_* $(TOP_R)/3_* $(TOP_R)/clock_period.txt \
                      $(TOP_R)/mem*.json $(TOP_R)/scan_chains.txt
TOP_CTS_INPUTS      = $(TOP_SETTINGS) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
                      $(addprefix $(TOP_FLOW)/, pre_cts.tcl clock_trunk.tcl post_cts.tcl clock_leaves.tcl \
                        clock_feeds.tcl clock_balance.tcl)
TOP_GRT_INPUTS      = $(TOP_SETTINGS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW)/pre_global_route.tcl
TOP_ROUTE_INPUTS    = $(TOP_SETTINGS) $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc
TOP_ROUTE_RESULTS   = $(TOP_R)/5_2_* $(TOP_R)/5_3_* $(TOP_R)/5_route.*
TOP_ECO_INPUTS      = $(TOP_SETTINGS) constraints/ganymede_mxu.shift.sdc $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc \
                      $(addprefix $(TOP_FLOW)/, eco.tcl eco_extract.tcl eco_vt.tcl eco_check.tcl clock_rebalance.tcl) \
                      $(addprefix $(TILE_RESULTS)/6_final., odb spef) constraints/mxu_tile.func.sdc scripts/clock_report.tcl
TOP_FINISH_INPUTS   = $(TOP_SETTINGS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
                      $(TOP_FLOW)/pre_final_report.tcl $(TOP_FLOW)/ir_drop.tcl signoff/ganymede_mxu.bumps.toml \
                      $(TOP_TILE_ABSTRACT)/mxu_tile.lef $(TOP_TILE_ABSTRACT)/mxu_tile.gds
TOP_VIEWS_INPUTS    = $(TOP_SETTINGS) constraints/ganymede_mxu.shift.sdc $(addprefix $(TOP_PRODUCT)/6_final., odb spef gds v) \
                      $(TOP_FLOW)/abstract.tcl flow/view_input_limit.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-run top-eco-route top-eco-finish
.PHONY: top-final top-views top-views-write

top-synth: $(TOP_ABSTRACT_FILES)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place:
	@$(call staged,$(TOP_WORK_HOME),place,$(TOP_PLACE_RESULTS),$(TOP_PLACE_INPUTS),$(TOP_VALUES),$(TOP_ORFS) place)

top-cts:
	@$(call staged,$(TOP_WORK_HOME),cts,$(TOP_R)/4_*,$(TOP_CTS_INPUTS),$(TOP_VALUES),$(TOP_ORFS) cts)

top-grt:
	@$(call staged,$(TOP_WORK_HOME),grt,$(TOP_R)/5_1_*,$(TOP_GRT_INPUTS),$(TOP_VALUES),$(TOP_ORFS) grt)

top-route:
	@$(call staged,$(TOP_WORK_HOME),route,$(TOP_ROUTE_RESULTS),$(TOP_ROUTE_INPUTS),$(TOP_VALUES),$(TOP_ORFS) route)

# =============================================================================
# Repair on the routed database
# =============================================================================

# The stage reads 5_3_fillcell.odb, so it starts from the routed database
# each time, and its result replaces 5_route.odb, which the finishing steps
# read. Extraction runs in sessions of its own (eco_extract.tcl). The detailed route depends on the thread count, so the count is
# pinned. Each mode and corner is then judged in a session of its own, and
# a miss stops the chain before the database is handed on.
TOP_ECO_THREADS     = 10
TOP_ECO_MODES       = func shift
TOP_ECO_CORNERS     = slow typ fast
TOP_REPORTS         = $(subst /results/,/reports/,$(TOP_RESULTS))

# The repair's results replace 5_route.*, which it does not read, so only its
# own are cleared before it runs.
top-eco:
	@$(call staged,$(TOP_WORK_HOME),eco,$(TOP_R)/5_4_* $(TOP_R)/5_route.odb $(TOP_R)/5_route.sdc,$(TOP_ECO_INPUTS),$(TOP_VALUES) $(TOP_ECO_THREADS) $(TOP_ECO_MODES) $(TOP_ECO_CORNERS),$(SUBMAKE) top-eco-run,$(TOP_R)/5_4_*)

top-eco-run:
	$(MAKE) --no-print-directory top-eco-route
	$(MAKE) --no-print-directory top-eco-finish

# The clock branches are evened out against the tile's register latencies
# from its own clock report (clock_rebalance.tcl).
top-eco-route:
	$(MAKE) --no-print-directory clock-report-tile
	$(TOP_ORFS) run ECO_DESIGN=5_3_fillcell ECO_SPEF=5_4_eco_before \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_before
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run \
	    TILE_CLOCK_REPORT=$(abspath $(CHECKS_OUT))/clock_report/mxu_tile.slow.csv \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The flavour swaps need no route, so they follow from the routed repair. A
# route that does not converge stops the stage (eco.tcl); timing that the
# repair leaves open is printed and left to sign-off, which judges it.
top-eco-finish:
	$(TOP_ORFS) run ECO_DESIGN=5_4_eco_routed ECO_SPEF=5_4_eco_routed \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_routed
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
	$(TOP_ORFS) run ECO_DESIGN=5_4_eco ECO_SPEF=5_4_eco \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	status=0; \
	for mode in $(TOP_ECO_MODES); do \
	    pids=""; \
	    for corner in $(TOP_ECO_CORNERS); do \
	        $(TOP_ORFS) NUM_CORES=2 run CORNERS=$$corner ECO_MODE=$$mode ECO_DESIGN=5_4_eco \
	            RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_check.tcl \
	            RUN_LOG_NAME_STEM=5_4_eco_check_$${mode}_$$corner > /dev/null & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	cat $(TOP_REPORTS)/5_4_eco_*_??.txt; \
	if [ $$status -ne 0 ]; then echo "top-eco: timing still open after the repair, judged by sign-off"; fi
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

top-final:
	@$(call staged,$(TOP_WORK_HOME),finish,$(TOP_R)/6_* $(TOP_L)/6_report.log,$(TOP_FINISH_INPUTS),$(TOP_VALUES),$(TOP_ORFS) finish)

# =============================================================================
# Hand-off views
# =============================================================================

TOP_RESULTS = $(TOP_WORK_HOME)/results/asap7/ganymede_mxu/base
TOP_VIEWS  := build/views/ganymede_mxu

TOP_PRODUCT_VARIANT = base
TOP_PRODUCT         = $(TOP_WORK_HOME)/results/asap7/ganymede_mxu/$(TOP_PRODUCT_VARIANT)

top-views:
	@$(call staged,$(TOP_VIEWS),views,ganymede_mxu*,$(TOP_VIEWS_INPUTS),$(TOP_VALUES),$(SUBMAKE) top-views-write)

# Each corner's Liberty is written in a session of its own.
top-views-write:
	for corner in slow typ fast; do \
	    $(TOP_ORFS) FLOW_VARIANT=$(TOP_PRODUCT_VARIANT) run CORNERS=$$corner TOP_VIEWS_DIR=$(abspath $(TOP_VIEWS)) \
	        RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	cp $(TOP_PRODUCT)/6_final.gds  $(TOP_VIEWS)/ganymede_mxu.gds
	cp $(TOP_PRODUCT)/6_final.v    $(TOP_VIEWS)/ganymede_mxu.v
	cp $(TOP_PRODUCT)/6_final.spef $(TOP_VIEWS)/ganymede_mxu.spef
	cp constraints/ganymede_mxu.func.sdc  $(TOP_VIEWS)/ganymede_mxu.func.sdc
	cp constraints/ganymede_mxu.shift.sdc $(TOP_VIEWS)/ganymede_mxu.shift.sdc

# Slow-corner timing of the placed top, with its ideal clocks
.PHONY: top-placed-timing
top-placed-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/placed_timing.tcl

# Supply feed points of the bump map, from the grid built at floorplan
.PHONY: top-bumps
top-bumps:
	openroad -python -exit -no_init -no_splash scripts/bump_sources.py \
	    $(TOP_RESULTS)/2_floorplan.odb signoff/ganymede_mxu.bumps.toml

# Layout picture of a stage, each unit in colour
TOP_STAGE ?= 3_place
TOP_IMAGE ?= build/ganymede_mxu/$(TOP_STAGE).png

.PHONY: top-image
top-image:
	$(TOP_ORFS) $(TOP_STAGE).odb.def
	$(PYTHON_EXE) flow/layout_image.py ganymede_mxu $(TOP_RESULTS)/$(TOP_STAGE).odb.def $(TOP_IMAGE) \
	    $(TOP_TILE_ABSTRACT)/mxu_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# =============================================================================
# Clock probes (investigation, not checks): branch arrivals and the window at
# a stage, one corner a session, and the routed rebalance tried on the routed
# database before repair (runs 018 and 019)
# =============================================================================

PROBE_STAGE ?= pre

.PHONY: top-probe-clock top-probe-rebalance
top-probe-clock:
	for corner in slow fast; do \
	    $(TOP_ORFS) NUM_CORES=2 run CORNERS=$$corner PROBE_STAGE=$(PROBE_STAGE) \
	        RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/probe_branches.tcl \
	        RUN_LOG_NAME_STEM=probe_branches_$(PROBE_STAGE)_$$corner || exit 1; \
	done
	grep -h "^window:" $(subst /results/,/logs/,$(TOP_RESULTS))/probe_branches_$(PROBE_STAGE)_*.log

top-probe-rebalance:
	$(TOP_ORFS) NUM_CORES=2 run CORNERS='slow fast' \
	    TILE_CLOCK_REPORT=$(abspath $(CHECKS_OUT))/clock_report/mxu_tile.slow.csv \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/probe_rebalance.tcl RUN_LOG_NAME_STEM=probe_rebalance
