# =============================================================================
# eco.mk  Make targets of the INJECT_BIT functional ECO
# =============================================================================

# The Makefile does not include this file. The targets ran at commit 0e5405f,
# where they stood at the end of flow/ganymede_mxu/flow.mk, with the two
# scripts in flow/ganymede_mxu and the configuration in signoff/.

# Release 1.3's RTL and scripts build the released top unchanged. The change
# to RTL, bench and model is a patch applied to a copy, the layout takes it
# by an edit list on the released routed database, and the result is a flow
# variant of the top whose final files the checks and views read.
ECO_NAME         = inject_bit
ECO_WORK         = build/eco/$(ECO_NAME)
ECO_SOURCE       = $(ECO_WORK)/source
ECO_PATCH        = eco/$(ECO_NAME)/change.patch
ECO_EDIT_LIST    = eco/$(ECO_NAME)/edit_list.tcl
ECO_RELEASED     = eco/$(ECO_NAME)/released.sha256
ECO_DESIGN       = eco/$(ECO_NAME)/design.json
ECO_SIGNOFF      = signoff/ganymede_mxu_$(ECO_NAME).toml
ECO_R           := results/asap7/ganymede_mxu/$(ECO_NAME)
ECO_L           := logs/asap7/ganymede_mxu/$(ECO_NAME)
ECO_RESULTS      = $(TOP_WORK_HOME)/$(ECO_R)
ECO_SYNTH        = $(ECO_WORK)/synth/results/asap7/ganymede_mxu/base/1_2_yosys.v

# The detailed route depends on the thread count, so the count is pinned.
ECO_THREADS      = 10

# The files that the patch changes or the changed bench and model tests read
ECO_COPIED       = $(wildcard rtl/*.sv tb/ganymede_mxu_tb.sv tb/models/*.sv model/*.py) tests/checker_races_model.py \
                   tests/test_model.py tests/test_checker_races_model.py tests/cases/checker_races.mem
ECO_RTL          = $(addprefix $(ECO_SOURCE)/rtl/, mxu_pkg.sv mxu_clock_gate.sv mxu_lane.sv mxu_sync.sv \
                     mxu_sram_256x128.sv mxu_sram_256x32.sv mxu_sequencer.sv mxu_result_merge.sv \
                     mxu_checker.sv mxu_ahb_regs.sv ganymede_mxu.sv)

.PHONY: eco-source eco-source-write eco-synth eco-released top-functional-eco top-functional-eco-run
.PHONY: top-functional-final top-functional-final-run top-functional-image

# =============================================================================
# Changed sources
# =============================================================================

ECO_SOURCE_INPUTS = $(ECO_PATCH) $(ECO_COPIED)

eco-source:
	@$(call staged,$(ECO_WORK),source,source/rtl/*,$(ECO_SOURCE_INPUTS),$(ECO_NAME),$(SUBMAKE) eco-source-write,source/rtl/*)

eco-source-write:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --batch --forward -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH)

# The changed RTL is synthesized as the released top was, for the
# equivalence check of the edited layout.
ECO_SYNTH_INPUTS = $(ECO_RTL) $(TOP_SETTINGS)

eco-synth: eco-source
	@$(call staged,$(ECO_WORK)/synth,synth,results/asap7/ganymede_mxu/base/1_*,$(ECO_SYNTH_INPUTS),$(TOP_VALUES),$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK)/synth VERILOG_FILES='$(abspath $(ECO_RTL))' synth)

# =============================================================================
# Released databases
# =============================================================================

# The rebuilt release 1.3 must equal the released one before the edit.
eco-released:
	sha256sum --check --strict $(ECO_RELEASED)

# =============================================================================
# Edit, repair and route
# =============================================================================

ECO_INPUTS       = $(TOP_SETTINGS) $(addprefix $(TOP_RESULTS)/, 6_final.odb 6_final.sdc 6_final.spef scan_chains.txt) \
                   $(ECO_EDIT_LIST) $(ECO_RELEASED) $(TOP_FLOW)/functional_eco.tcl $(TOP_FLOW)/functional_vt.tcl \
                   $(TOP_FLOW)/eco_extract.tcl

top-functional-eco:
	@$(call staged,$(TOP_WORK_HOME),functional_eco,$(ECO_R)/5_5_* $(ECO_R)/5_route.* $(ECO_R)/scan_chains.txt,$(ECO_INPUTS),$(TOP_VALUES) $(ECO_THREADS),$(SUBMAKE) top-functional-eco-run,$(ECO_R)/5_5_* $(ECO_R)/5_route.*)

top-functional-eco-run: eco-released
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb  $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc  $(ECO_RESULTS)/5_5_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/5_5_eco_start.spef
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(ECO_THREADS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
	    ECO_EDIT_LIST=$(CURDIR)/$(ECO_EDIT_LIST) ECO_BASE_DIR=$(TOP_RESULTS)
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) run ECO_DESIGN=5_5_eco_routed ECO_SPEF=5_5_eco_routed \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) run \
	    RUN_SCRIPT=$(CURDIR)/flow/ganymede_mxu/functional_vt.tcl RUN_LOG_NAME_STEM=5_5_functional_vt

# =============================================================================
# Fill, final report and GDS of the changed top
# =============================================================================

ECO_FINISH_INPUTS = $(TOP_SETTINGS) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
                    $(TOP_FLOW)/pre_final_report.tcl $(TOP_FLOW)/ir_drop.tcl signoff/ganymede_mxu.bumps.toml \
                    $(TOP_TILE_ABSTRACT)/mxu_tile.lef $(TOP_TILE_ABSTRACT)/mxu_tile.gds

top-functional-final:
	@$(call staged,$(TOP_WORK_HOME),functional_final,$(ECO_R)/6_* $(ECO_L)/6_report.log,$(ECO_FINISH_INPUTS),$(TOP_VALUES),$(SUBMAKE) top-functional-final-run)

# The variant holds no earlier stage, so the steps run without their
# dependencies.
top-functional-final-run:
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) do-finish
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) do-gds

# Layout picture of the changed top
top-functional-image:
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) 6_final.odb.def
	$(PYTHON_EXE) flow/layout_image.py ganymede_mxu $(ECO_RESULTS)/6_final.odb.def build/ganymede_mxu/$(ECO_NAME).png \
	    $(TOP_TILE_ABSTRACT)/mxu_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
