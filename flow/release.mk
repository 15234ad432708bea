# =============================================================================
# release.mk  Hand-off views of both levels in one folder
# =============================================================================

RELEASE_DIR      := build/release
RELEASE_CORNERS  := slow typ fast
TILE_RELEASE     := $(RELEASE_DIR)/mxu_tile
TOP_RELEASE      := $(RELEASE_DIR)/ganymede_mxu

# The run whose databases are released. A build that came from another
# checkout names its run and commit on the command line.
RELEASE_RUN      ?= local
RELEASE_COMMIT   ?= $(shell git describe --always --dirty)
CHECKOUT_COMMIT   = $(shell git describe --always --dirty)

TILE_DATABASE     = $(TILE_RESULTS)/6_final.odb
TOP_DATABASE      = $(patsubst $(CURDIR)/%,%,$(TOP_PRODUCT))/6_final.odb

.PHONY: release-views release-liberty release-copy release-manifest

release-views:
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory release-liberty
	$(MAKE) --no-print-directory release-copy
	$(MAKE) --no-print-directory release-manifest

# =============================================================================
# Liberty and LEF
# =============================================================================

# Each corner is written in an OpenROAD session of its own, because with
# several corners loaded every view gets the slow clock-to-output. The
# abstract scripts read the functional SDC with no driving cell.
release-liberty:
	mkdir -p $(TILE_RELEASE) $(TOP_RELEASE)
	for corner in $(RELEASE_CORNERS); do \
	    $(TILE_MAKE) run CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	        TILE_ABSTRACT_DIR=$(abspath $(TILE_RELEASE)) \
	        RUN_SCRIPT=$(abspath flow/mxu_tile/abstract.tcl) RUN_LOG_NAME_STEM=release_$$corner || exit 1; \
	done
	for corner in $(RELEASE_CORNERS); do \
	    $(TOP_ORFS) FLOW_VARIANT=$(TOP_PRODUCT_VARIANT) run CORNERS=$$corner TOP_VIEWS_DIR=$(abspath $(TOP_RELEASE)) \
	        RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/abstract.tcl RUN_LOG_NAME_STEM=release_$$corner || exit 1; \
	done

# =============================================================================
# Layout, netlists, parasitics and constraints
# =============================================================================

# The kit has one extraction rule set, so the corners' SPEF files are equal.
release-copy:
	mkdir -p $(TILE_RELEASE) $(TOP_RELEASE)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RELEASE)/mxu_tile.gds
	cp $(TILE_RESULTS)/6_final.v   $(TILE_RELEASE)/mxu_tile.v
	cp $(TOP_PRODUCT)/6_final.gds  $(TOP_RELEASE)/ganymede_mxu.gds
	cp $(TOP_PRODUCT)/6_final.v    $(TOP_RELEASE)/ganymede_mxu.v
	for corner in $(RELEASE_CORNERS); do \
	    cp $(TILE_RESULTS)/6_final.spef $(TILE_RELEASE)/mxu_tile_$$corner.spef || exit 1; \
	    cp $(TOP_PRODUCT)/6_final.spef  $(TOP_RELEASE)/ganymede_mxu_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	    cp constraints/mxu_tile.$$mode.sdc     $(TILE_RELEASE)/ || exit 1; \
	    cp constraints/ganymede_mxu.$$mode.sdc $(TOP_RELEASE)/ || exit 1; \
	done

# =============================================================================
# Manifest
# =============================================================================

TILE_ABSTRACT_COMMAND = openroad flow/mxu_tile/abstract.tcl, ABSTRACT_SOURCE=6_final
TOP_ABSTRACT_COMMAND  = openroad flow/ganymede_mxu/abstract.tcl on 6_final
SRAM_ESTIMATE         = SRAM arcs from their typical-only view

# file | view | command | made | estimate
define RELEASE_VIEWS
mxu_tile/mxu_tile.gds              | GDS             | make tile-final (6_final.gds)                    | run     |
mxu_tile/mxu_tile.lef              | LEF abstract    | $(TILE_ABSTRACT_COMMAND), each corner            | release |
mxu_tile/mxu_tile_slow.lib         | Liberty slow    | $(TILE_ABSTRACT_COMMAND), CORNERS=slow           | release |
mxu_tile/mxu_tile_typ.lib          | Liberty typical | $(TILE_ABSTRACT_COMMAND), CORNERS=typ            | release |
mxu_tile/mxu_tile_fast.lib         | Liberty fast    | $(TILE_ABSTRACT_COMMAND), CORNERS=fast           | release |
mxu_tile/mxu_tile.v                | netlist         | make tile-final (6_final.v)                      | run     |
mxu_tile/mxu_tile_slow.spef        | SPEF slow       | make tile-final (6_final.spef, one rule set)     | run     |
mxu_tile/mxu_tile_typ.spef         | SPEF typical    | make tile-final (6_final.spef, one rule set)     | run     |
mxu_tile/mxu_tile_fast.spef        | SPEF fast       | make tile-final (6_final.spef, one rule set)     | run     |
mxu_tile/mxu_tile.func.sdc         | SDC func        | constraints/mxu_tile.func.sdc                    | source  |
mxu_tile/mxu_tile.shift.sdc        | SDC shift       | constraints/mxu_tile.shift.sdc                   | source  |
ganymede_mxu/ganymede_mxu.gds      | GDS with tiles  | make top-final (6_final.gds, tile GDS merged)    | run     |
ganymede_mxu/ganymede_mxu.lef      | LEF abstract    | $(TOP_ABSTRACT_COMMAND), each corner             | release |
ganymede_mxu/ganymede_mxu_slow.lib | Liberty slow    | $(TOP_ABSTRACT_COMMAND), CORNERS=slow            | release | $(SRAM_ESTIMATE), 10% derate
ganymede_mxu/ganymede_mxu_typ.lib  | Liberty typical | $(TOP_ABSTRACT_COMMAND), CORNERS=typ             | release | $(SRAM_ESTIMATE)
ganymede_mxu/ganymede_mxu_fast.lib | Liberty fast    | $(TOP_ABSTRACT_COMMAND), CORNERS=fast            | release | $(SRAM_ESTIMATE), 10% derate
ganymede_mxu/ganymede_mxu.v        | netlist         | make top-final (6_final.v)                       | run     |
ganymede_mxu/ganymede_mxu_slow.spef| SPEF slow       | make top-final (6_final.spef, one rule set)      | run     |
ganymede_mxu/ganymede_mxu_typ.spef | SPEF typical    | make top-final (6_final.spef, one rule set)      | run     |
ganymede_mxu/ganymede_mxu_fast.spef| SPEF fast       | make top-final (6_final.spef, one rule set)      | run     |
ganymede_mxu/ganymede_mxu.func.sdc | SDC func        | constraints/ganymede_mxu.func.sdc                | source  |
ganymede_mxu/ganymede_mxu.shift.sdc| SDC shift       | constraints/ganymede_mxu.shift.sdc               | source  |
endef
export RELEASE_VIEWS

# Fails on a missing, empty or unlisted view, and on a top GDS without the
# sixteen tiles' layout.
release-manifest:
	printf '%s\n' "$$RELEASE_VIEWS" | $(PYTHON_EXE) scripts/release_manifest.py --release $(RELEASE_DIR) --views - \
	    --run $(RELEASE_RUN) --run-commit $(RELEASE_COMMIT) --checkout-commit $(CHECKOUT_COMMIT) \
	    --database mxu_tile=$(TILE_DATABASE) --database ganymede_mxu=$(TOP_DATABASE) \
	    --gds-holds ganymede_mxu/ganymede_mxu.gds=mxu_tile:16
