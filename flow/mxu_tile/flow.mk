# =============================================================================
# flow.mk  Make targets of the hardened tile flow
# =============================================================================

TILE_CONFIG    := $(abspath flow/mxu_tile/config.mk)
TILE_CORES     := 8
TILE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_WORK      := build/mxu_tile
TILE_RESULTS   := $(TILE_WORK)/results/asap7/mxu_tile/base
TILE_PLACED    := 3_place

# The platform sets its own list of cells not to use, so the tile's list goes
# on make's command line, where it wins.
TILE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_CONFIG) NUM_CORES=$(TILE_CORES) \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-gds
.PHONY: tile-lanes tile-abstract tile-views tile-views-write tile-timing tile-image tile-check tile-clean

# =============================================================================
# Stage inputs
# =============================================================================

# A stage runs again when the content of one of its inputs changes (stage.py).
TILE_R             := results/asap7/mxu_tile/base
TILE_L             := logs/asap7/mxu_tile/base
TILE_VALUES         = $(TILE_CORES) $(TILE_DONT_USE) $(FLOW_HOME)
TILE_SETTINGS       = flow/mxu_tile/config.mk constraints/mxu_tile.func.sdc constraints/mxu_tile.shift.sdc

TILE_RTL            = $(addprefix rtl/, mxu_pkg.sv mxu_clock_gate.sv mxu_window.sv mxu_lane.sv mxu_tile.sv)
TILE_PLACE_INPUTS   = $(TILE_SETTINGS) $(TILE_RTL) flow/mxu_tile/pins.tcl flow/mxu_tile/pdn.tcl \
                      flow/scan/scan_replace.tcl flow/scan/scan_stitch.tcl flow/scan/mxu_tile.tcl
TILE_PLACE_RESULTS  = $(TILE_R)/1_* $(TILE_R)/2_* $(TILE_R)/3_* $(TILE_R)/clock_period.txt \
                      $(TILE_R)/mem*.json $(TILE_R)/scan_chains.txt
TILE_CTS_INPUTS     = $(TILE_SETTINGS) $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc flow/mxu_tile/post_cts.tcl
TILE_GRT_INPUTS     = $(TILE_SETTINGS) $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc
TILE_ROUTE_INPUTS   = $(TILE_SETTINGS) $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc
TILE_ROUTE_RESULTS  = $(TILE_R)/5_2_* $(TILE_R)/5_3_* $(TILE_R)/5_route.*
TILE_FINISH_INPUTS  = $(TILE_SETTINGS) $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc
TILE_VIEWS_INPUTS   = $(TILE_SETTINGS) $(addprefix $(TILE_RESULTS)/6_final., odb spef gds v) \
                      flow/mxu_tile/abstract.tcl flow/view_input_limit.tcl

# =============================================================================
# Stages
# =============================================================================

tile-synth:
	$(TILE_MAKE) synth

tile-floorplan:
	$(TILE_MAKE) floorplan

tile-place:
	@$(call staged,$(TILE_WORK),place,$(TILE_PLACE_RESULTS),$(TILE_PLACE_INPUTS),$(TILE_VALUES),$(TILE_MAKE) place)

tile-cts:
	@$(call staged,$(TILE_WORK),cts,$(TILE_R)/4_*,$(TILE_CTS_INPUTS),$(TILE_VALUES),$(TILE_MAKE) cts)

tile-grt:
	@$(call staged,$(TILE_WORK),grt,$(TILE_R)/5_1_*,$(TILE_GRT_INPUTS),$(TILE_VALUES),$(TILE_MAKE) grt)

tile-route:
	@$(call staged,$(TILE_WORK),route,$(TILE_ROUTE_RESULTS),$(TILE_ROUTE_INPUTS),$(TILE_VALUES),$(TILE_MAKE) route)

tile-final:
	@$(call staged,$(TILE_WORK),finish,$(TILE_R)/6_* $(TILE_L)/6_report.log,$(TILE_FINISH_INPUTS),$(TILE_VALUES),$(TILE_MAKE) finish)

tile-gds:
	$(TILE_MAKE) gds

# =============================================================================
# Lane count sweep, synthesis only
# =============================================================================

tile-lanes:
	for lanes in 4 5 6 7; do \
	    $(TILE_MAKE) WORK_HOME=$(abspath build/mxu_tile_lanes/$$lanes) TILE_LANES=$$lanes synth || exit 1; \
	done

# =============================================================================
# Views for the top level
# =============================================================================

# The top can start from the placed tile's views, which lack the tree's
# latency. Hand-off and sign-off take the routed tile's.
TILE_ABSTRACT        ?= $(abspath $(TILE_WORK)/abstract)
TILE_ABSTRACT_SOURCE ?= $(TILE_PLACED)

# Each corner's Liberty is written in a session of its own.
tile-abstract:
	for corner in slow typ fast; do \
	    $(TILE_MAKE) run CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	        TILE_ABSTRACT_DIR=$(TILE_ABSTRACT) \
	        RUN_SCRIPT=$(abspath flow/mxu_tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

TILE_VIEWS := build/views/mxu_tile

tile-views:
	@$(call staged,$(TILE_VIEWS),views,mxu_tile*,$(TILE_VIEWS_INPUTS),$(TILE_VALUES),$(SUBMAKE) tile-views-write)

tile-views-write:
	$(MAKE) --no-print-directory tile-abstract TILE_ABSTRACT=$(abspath $(TILE_VIEWS)) TILE_ABSTRACT_SOURCE=6_final
	cp $(TILE_RESULTS)/6_final.gds   $(TILE_VIEWS)/mxu_tile.gds
	cp $(TILE_RESULTS)/6_final.v     $(TILE_VIEWS)/mxu_tile.v
	cp $(TILE_RESULTS)/6_final.spef  $(TILE_VIEWS)/mxu_tile.spef
	cp constraints/mxu_tile.func.sdc  $(TILE_VIEWS)/mxu_tile.func.sdc
	cp constraints/mxu_tile.shift.sdc $(TILE_VIEWS)/mxu_tile.shift.sdc

# =============================================================================
# Reports and checks
# =============================================================================

TILE_STAGE ?= $(TILE_PLACED)
TILE_IMAGE ?= $(TILE_WORK)/$(TILE_STAGE).png

tile-timing:
	$(TILE_MAKE) run TILE_STAGE=$(TILE_STAGE) \
	    RUN_SCRIPT=$(abspath flow/mxu_tile/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(TILE_STAGE)

tile-image:
	$(TILE_MAKE) $(TILE_STAGE).odb.def
	$(PYTHON_EXE) flow/layout_image.py mxu_tile $(TILE_RESULTS)/$(TILE_STAGE).odb.def $(TILE_IMAGE)

tile-check:
	openroad -python -exit -no_init -no_splash scripts/check_floorplan.py \
	    mxu_tile $(TILE_RESULTS)/$(TILE_PLACED).odb flow/mxu_tile/config.mk

tile-clean:
	rm -rf $(TILE_WORK) build/mxu_tile_lanes
