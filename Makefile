# =============================================================================
# Makefile  ganymede-mxu build, test and sign-off entry points
# =============================================================================

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
SIGNOFF        ?= signoff
export FLOW_HOME

.PHONY: all test test-model stage-inputs bench-tile bench-top flow-tile early-tile early-top clean
all: test

# A stage runs only when the content of its inputs or settings has changed
# since its results were made: $(1) work folder, $(2) stage, $(3) results,
# $(4) inputs, $(5) settings, $(6) command, $(7) results cleared before the
# command when not all of $(3). The command names make through SUBMAKE, so
# that make -n prints the line rather than running it. Each stage first holds
# every stage's input list against the files that the hooks read, and a list
# that lacks one stops the build (flow/stage_inputs.py).
STAGE        = $(PYTHON) flow/stage.py
STAGE_INPUTS = $(PYTHON) flow/stage_inputs.py
SUBMAKE      = $(MAKE) --no-print-directory
staged       = $(STAGE_INPUTS) && \
               if $(STAGE) fresh $(1) $(2) --values '$(5)' $(4); then :; else \
                   $(STAGE) clear $(1) $(2) --outputs '$(if $(7),$(7),$(3))' && $(6) && \
                   $(STAGE) record $(1) $(2) --outputs '$(3)' --values '$(5)' $(4); fi

include $(wildcard flow/*/flow.mk)
include flow/scan/scan.mk
include flow/checks/final.mk
include flow/release.mk
include scripts/safety/safety.mk
include scripts/sync_orders.mk

# -----------------------------------------------------------------------------
# Tests run on every landing
# -----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q tests

stage-inputs:
	$(STAGE_INPUTS)

bench-tile:
	$(SIGNOFF) run signoff/mxu_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_mxu_tile_function

bench-top:
	$(SIGNOFF) run signoff/ganymede_mxu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ganymede_mxu_function

# Tile flow through placement, its floorplan check and the early sign-off
flow-tile: tile-place tile-check

early-tile: flow-tile
	$(SIGNOFF) run signoff/mxu_tile.toml --early $(TILE_RESULTS)/$(TILE_PLACED).odb --out build/signoff/ci_mxu_tile_early

# The top is synthesized against the placed tile's views, which also give the
# early run the tile's arcs.
early-top: flow-tile
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory top-synth TOP_TILE_ABSTRACT=$(CURDIR)/build/mxu_tile/abstract
	$(SIGNOFF) run signoff/ganymede_mxu.toml --early build/ganymede_mxu/results/asap7/ganymede_mxu/base/1_2_yosys.v \
	    -D views=build/mxu_tile/abstract --out build/signoff/ci_ganymede_mxu_early

test: stage-inputs test-model bench-tile bench-top sync-orders early-tile early-top safety-short

# -----------------------------------------------------------------------------
# Whole sign-off: both levels to GDS, the command, then the project's checks
# -----------------------------------------------------------------------------

.PHONY: signoff signoff-build signoff-build-tile signoff-build-top signoff-checks signoff-tile signoff-top

# The tile's sign-off run needs only the tile's results, so it runs beside
# the top's flow (at SIGNOFF_TILE_JOBS jobs while the flow holds the other
# cores); the top's run and the project's checks follow the top's build.
# Every step runs whatever an earlier one gave, and the target fails when
# any of them failed.
signoff:
	$(MAKE) --no-print-directory signoff-build-tile
	$(MAKE) --no-print-directory signoff-tile SIGNOFF_TILE_JOBS=4 > build/signoff-tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory signoff-build-top; build=$$?; \
	wait $$tile; tile_run=$$?; cat build/signoff-tile.log; \
	$(MAKE) --no-print-directory -k signoff-checks; checks=$$?; \
	echo "signoff: tile run exit $$tile_run, top build exit $$build, checks exit $$checks"; \
	[ $$tile_run -eq 0 ] && [ $$build -eq 0 ] && [ $$checks -eq 0 ]

signoff-build: signoff-build-tile signoff-build-top

signoff-build-tile:
	$(MAKE) --no-print-directory tile-place tile-check tile-cts tile-grt tile-route tile-final tile-views

signoff-build-top:
	$(MAKE) --no-print-directory top-place top-check top-cts top-grt top-route top-eco top-final top-views

# The top's run reads the tile's (build/signoff/mxu_tile), so signoff-tile
# goes first when these are run by hand.
signoff-checks: signoff-top scan-shift-tile scan-shift-top four-state flat-timing \
                clock-report-tile clock-report-top clock-targets port-to-tap \
                final-slvt-tile final-slvt-top final-tile final-top final-supply

SIGNOFF_TILE_JOBS ?= 8

# A new layout moves the figures that the record check holds to
# runs/signoff.csv, so its first run records them (SIGNOFF_RECORD=1).
SIGNOFF_RECORD    ?=

signoff-tile:
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(SIGNOFF_TILE_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/ganymede_mxu.toml -j 8 $(if $(SIGNOFF_RECORD),--record)

clean:
	rm -rf build/*
