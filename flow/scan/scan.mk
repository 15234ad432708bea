# =============================================================================
# scan.mk  Scan shift and four-state simulations
# =============================================================================

SCAN_WORK         ?= build/scan_sim
SCAN_JOBS         ?= 4

# A netlist may also be a flow database (.odb) of an earlier stage, whose
# chain file lies beside it.
SCAN_TILE_NETLIST ?= build/mxu_tile/results/asap7/mxu_tile/base/6_final.v
SCAN_TILE_CHAINS  ?= $(dir $(SCAN_TILE_NETLIST))scan_chains.txt
SCAN_TOP_NETLIST  ?= $(TOP_FINAL).v
SCAN_TOP_CHAINS   ?= $(dir $(SCAN_TOP_NETLIST))scan_chains.txt
SCAN_SRAM_MODELS   = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

.PHONY: scan-shift-tile scan-shift-top four-state

# =============================================================================
# Scan shift
# =============================================================================

# Resets are held inactive in shift, so that a clock gate with the reset in
# its enable is opened by its test enable alone.
scan-shift-tile:
	$(PYTHON) scripts/scan_shift_sim.py --top mxu_tile \
	    --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) --hold rst_n=1 \
	    --work $(SCAN_WORK)/mxu_tile

# Every tile is simulated from its own netlist, so the top runs on Verilator.
scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py --top ganymede_mxu \
	    --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --netlist $(SCAN_TILE_NETLIST) --block mxu_tile=$(SCAN_TILE_CHAINS) \
	    --hold rst_n=1 --hold hresetn=1 $(addprefix --model ,$(SCAN_SRAM_MODELS)) \
	    --simulator verilator --jobs $(SCAN_JOBS) --timeout 3600 \
	    --work $(SCAN_WORK)/ganymede_mxu

# =============================================================================
# Four-state reset
# =============================================================================

# The RTL by default. FOUR_STATE_NETLIST takes the top's synthesized netlist,
# whose black-box tiles are then simulated from RTL.
FOUR_STATE_NETLIST ?=
FOUR_STATE_DESIGN  ?= designs/ganymede_mxu.json

four-state:
	$(PYTHON) scripts/four_state_sim.py --work $(SCAN_WORK)/four_state --design $(FOUR_STATE_DESIGN) \
	    $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))
