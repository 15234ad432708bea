# =============================================================================
# flow.mk  Flat timing, clock report, port to tap and chain checks
# =============================================================================

CHECKS_OUT      := build/checks
CHECKS_THREADS  ?= 4

TILE_FINAL       = build/mxu_tile/results/asap7/mxu_tile/base/6_final
TOP_FINAL        = build/ganymede_mxu/results/asap7/ganymede_mxu/$(TOP_PRODUCT_VARIANT)/6_final

.PHONY: flat-timing clock-report-tile clock-report-top clock-targets port-to-tap top-check

# =============================================================================
# Flat timing of the top over all sixteen tiles
# =============================================================================

# A placed netlist is timed with FLAT_OPTIONS='--no-parasitics --ideal-clocks'.
FLAT_TOP_NETLIST  ?= $(TOP_FINAL).v
FLAT_TILE_NETLIST ?= $(TILE_FINAL).v
FLAT_TOP_SPEF     ?= $(TOP_FINAL).spef
FLAT_TILE_SPEF    ?= $(TILE_FINAL).spef
FLAT_OPTIONS      ?=

# Two sessions of two threads each, since reading the tiles' SPEF is serial.
FLAT_JOBS         ?= 2
FLAT_THREADS      ?= 2

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
	    --top-spef $(FLAT_TOP_SPEF) --tile-spef $(FLAT_TILE_SPEF) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	    --out $(CHECKS_OUT)/flat_timing $(FLAT_OPTIONS)

# =============================================================================
# Clock insertion delay and skew of each routed level
# =============================================================================

CLOCK_REPORT = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/clock_report.tcl

clock-report-tile:
	for corner in slow fast; do \
	    CLOCK_REPORT_LEVEL=mxu_tile CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_CLOCKS=clk \
	    CLOCK_REPORT_ODB=$(TILE_FINAL).odb CLOCK_REPORT_SPEF=$(TILE_FINAL).spef \
	    CLOCK_REPORT_SDC=constraints/mxu_tile.func.sdc CLOCK_REPORT_OUT=$(CHECKS_OUT)/clock_report \
	    $(CLOCK_REPORT) || exit 1; \
	done

# The tiles are timed by their Liberty view of the same corner.
clock-report-top:
	for corner in slow fast; do \
	    CLOCK_REPORT_LEVEL=ganymede_mxu CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_CLOCKS='clk hclk' \
	    CLOCK_REPORT_ODB=$(TOP_FINAL).odb CLOCK_REPORT_SPEF=$(TOP_FINAL).spef \
	    CLOCK_REPORT_LIBS=$(TOP_TILE_ABSTRACT)/mxu_tile_$$corner.lib \
	    CLOCK_REPORT_SDC=constraints/ganymede_mxu.func.sdc CLOCK_REPORT_OUT=$(CHECKS_OUT)/clock_report \
	    $(CLOCK_REPORT) || exit 1; \
	done

# The target has no prerequisite, so it must run after both clock reports.
CLOCK_TARGETS_IN ?= $(CHECKS_OUT)/clock_report

clock-targets:
	$(PYTHON) scripts/clock_targets.py $(CLOCK_TARGETS_IN)

# =============================================================================
# Register stages from the stream ports to every tile's tap registers
# =============================================================================

# Synthesized netlists serve as well (1_2_yosys.v of each level).
PORT_TOP_NETLIST  ?= $(TOP_FINAL).v
PORT_TILE_NETLIST ?= $(TILE_FINAL).v

port-to-tap:
	$(PYTHON) scripts/port_to_tap.py --top-netlist $(PORT_TOP_NETLIST) --tile-netlist $(PORT_TILE_NETLIST) \
	    --out $(CHECKS_OUT)/port_to_tap

# =============================================================================
# Top floorplan, SLVT share and scan chains
# =============================================================================

TOP_CHECKED ?= build/ganymede_mxu/results/asap7/ganymede_mxu/base/3_place.odb

top-check:
	openroad -python -exit -no_init -no_splash scripts/check_top_floorplan.py \
	    $(TOP_CHECKED) flow/ganymede_mxu/config.mk
