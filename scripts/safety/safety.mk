# =============================================================================
# safety.mk  Stuck-at fault campaign of the checker
# =============================================================================

SAFETY_BUILD       ?= build
SAFETY_WORK        ?= build/safety
SAFETY_JOBS        ?= 12
SAFETY_SHORT_JOBS  ?= 4
SAFETY_PLAN        ?= scripts/safety/campaign_plan.json
SAFETY_PILOT_PLAN  ?= scripts/safety/pilot_plan.json
SAFETY_SHORT_PLAN  ?= tests/cases/safety/bench_short_plan.json
SAFETY_HELD_LOW    ?= tests/cases/safety/bench_fault_held_low.patch
SAFETY_HELD_BIT    ?= 5
SAFETY_TWO_BITS    ?= tests/cases/safety/bench_forced_two_bits.patch
SAFETY_WRONG_BIT   ?= tests/cases/safety/bench_walk_wrong_bit.patch

SAFETY_TILE_FINAL  ?= $(SAFETY_BUILD)/mxu_tile/results/asap7/mxu_tile/base/6_final.v
SAFETY_TOP_FINAL   ?= $(SAFETY_BUILD)/ganymede_mxu/results/asap7/ganymede_mxu/$(TOP_PRODUCT_VARIANT)/6_final.v
SAFETY_TILE_PLACED ?= build/mxu_tile/results/asap7/mxu_tile/base/3_place.odb
SAFETY_TOP_SYNTH   ?= build/ganymede_mxu/results/asap7/ganymede_mxu/base/1_2_yosys.v

# A finished campaign, whose top faults a campaign on a changed top carries
# over by id, and whose tile results it takes when the tile netlist equals
# the one that campaign ran on (SAFETY_EARLIER_TILE)
SAFETY_EARLIER      ?=
SAFETY_EARLIER_TILE ?=
SAFETY_RERUN        ?= latent_unrevealed
SAFETY_MODEL_SITES  ?= 2000

SAFETY_SITES        = $(PYTHON) scripts/safety/fault_sites.py
SAFETY_CAMPAIGN     = $(PYTHON) scripts/safety/campaign.py
SAFETY_DETECTION    = $(PYTHON) scripts/safety/detection_time.py

.PHONY: safety-campaign safety-pilot safety-recheck safety-short safety-short-held-low safety-short-held-bit \
        safety-short-two-bits safety-short-wrong-bit safety-run safety-top safety-top-run safety-rerun

# Sites, sample and instrumented netlist of one level: $(1) level, $(2)
# netlist, $(3) plan, $(4) work folder, $(5) options of the level, $(6)
# options of the sample
define safety_level
	mkdir -p $(4)/$(1)
	$(SAFETY_SITES) sites --level $(1) --netlist $(2) $(5) \
	    --sites $(4)/$(1)/sites.csv --population $(4)/$(1)/population.csv
	$(SAFETY_SITES) sample --level $(1) --sites $(4)/$(1)/sites.csv --plan $(3) --out $(4)/$(1)/sample.csv $(6)
	$(SAFETY_SITES) instrument --level $(1) --netlist $(2) $(5) \
	    --sample $(4)/$(1)/sample.csv --out $(4)/$(1)/instrumented.v
endef

# =============================================================================
# Campaign steps
# =============================================================================

# Called with SAFETY_RUN_WORK, SAFETY_RUN_PLAN, SAFETY_RUN_TILE, SAFETY_RUN_TOP,
# SAFETY_RUN_JOBS and SAFETY_RUN_FIGURES.
safety-run:
	$(call safety_level,tile,$(SAFETY_RUN_TILE),$(SAFETY_RUN_PLAN),$(SAFETY_RUN_WORK),\
	    --work $(SAFETY_RUN_WORK)/tile/netlist)
	$(call safety_level,top,$(SAFETY_RUN_TOP),$(SAFETY_RUN_PLAN),$(SAFETY_RUN_WORK),--block rtl/mxu_tile.sv)
	$(SAFETY_DETECTION) --build $(SAFETY_RUN_WORK)/detection_time \
	    --figures $(SAFETY_RUN_WORK)/detection_time/figures.txt
	$(SAFETY_CAMPAIGN) campaign --work $(SAFETY_RUN_WORK) -j $(SAFETY_RUN_JOBS) --build-jobs $(SAFETY_RUN_JOBS) \
	    --tile-netlist $(SAFETY_RUN_WORK)/tile/instrumented.v --tile-samples $(SAFETY_RUN_WORK)/tile/sample.csv \
	    --top-netlist $(SAFETY_RUN_WORK)/top/instrumented.v --top-samples $(SAFETY_RUN_WORK)/top/sample.csv \
	    --population $(SAFETY_RUN_WORK)/tile/population.csv $(SAFETY_RUN_WORK)/top/population.csv \
	    --detection $(SAFETY_RUN_WORK)/detection_time/figures.txt $(SAFETY_RUN_FIGURES)

# =============================================================================
# Final netlists
# =============================================================================

# The whole campaign runs in the background, about two hours at 12 jobs.
safety-campaign:
	mkdir -p $(SAFETY_WORK)/campaign
	nohup $(MAKE) --no-print-directory safety-run SAFETY_RUN_WORK=$(SAFETY_WORK)/campaign \
	    SAFETY_RUN_PLAN=$(SAFETY_PLAN) SAFETY_RUN_TILE=$(SAFETY_TILE_FINAL) SAFETY_RUN_TOP=$(SAFETY_TOP_FINAL) \
	    SAFETY_RUN_JOBS=$(SAFETY_JOBS) > $(SAFETY_WORK)/campaign/campaign.log 2>&1 &
	@echo "safety-campaign: started in the background, log $(SAFETY_WORK)/campaign/campaign.log"

# =============================================================================
# Changed top
# =============================================================================

# Top part alone on a changed top netlist, whose released cells keep the
# earlier campaign's faults and ids. The tile's netlist must equal the one
# of that campaign, whose tile results and population are then taken.
safety-top:
	test -n "$(SAFETY_EARLIER)" -a -n "$(SAFETY_EARLIER_TILE)"
	cmp $(SAFETY_TILE_FINAL) $(SAFETY_EARLIER_TILE)
	mkdir -p $(SAFETY_WORK)/top_campaign/tile
	cp $(SAFETY_EARLIER)/tile/results.csv $(SAFETY_EARLIER)/tile/population.csv $(SAFETY_WORK)/top_campaign/tile/
	$(MAKE) --no-print-directory safety-top-run 2>&1 | tee $(SAFETY_WORK)/top_campaign/campaign.log; \
	    exit $${PIPESTATUS[0]}

safety-top-run:
	$(call safety_level,top,$(SAFETY_TOP_FINAL),$(SAFETY_PLAN),$(SAFETY_WORK)/top_campaign,--block rtl/mxu_tile.sv,\
	    --carry $(SAFETY_EARLIER)/top/sample.csv --carry-sites $(SAFETY_EARLIER)/top/sites.csv)
	$(SAFETY_DETECTION) --build $(SAFETY_WORK)/top_campaign/detection_time \
	    --figures $(SAFETY_WORK)/top_campaign/detection_time/figures.txt
	$(SAFETY_CAMPAIGN) campaign --work $(SAFETY_WORK)/top_campaign -j $(SAFETY_JOBS) --build-jobs $(SAFETY_JOBS) \
	    --sites-per-model $(SAFETY_MODEL_SITES) --top-netlist $(SAFETY_WORK)/top_campaign/top/instrumented.v \
	    --top-samples $(SAFETY_WORK)/top_campaign/top/sample.csv
	cmp $(SAFETY_WORK)/top_campaign/top/reference/beats.hex $(SAFETY_EARLIER)/top/reference/beats.hex
	cmp $(SAFETY_WORK)/top_campaign/top/reference/compares.txt $(SAFETY_EARLIER)/top/reference/compares.txt
	$(PYTHON) scripts/safety/figures.py \
	    --results $(SAFETY_WORK)/top_campaign/tile/results.csv $(SAFETY_WORK)/top_campaign/top/results.csv \
	    --population $(SAFETY_WORK)/top_campaign/tile/population.csv $(SAFETY_WORK)/top_campaign/top/population.csv \
	    --detection $(SAFETY_WORK)/top_campaign/detection_time/figures.txt

# Faults of the given outcomes in the earlier campaign, on the changed top
safety-rerun:
	test -n "$(SAFETY_EARLIER)"
	mkdir -p $(SAFETY_WORK)/rerun/top
	$(SAFETY_SITES) sites --level top --netlist $(SAFETY_TOP_FINAL) --block rtl/mxu_tile.sv \
	    --sites $(SAFETY_WORK)/rerun/top/sites.csv --population $(SAFETY_WORK)/rerun/top/population.csv
	$(SAFETY_CAMPAIGN) rerun --campaign $(SAFETY_EARLIER) --netlist $(SAFETY_TOP_FINAL) \
	    --sites $(SAFETY_WORK)/rerun/top/sites.csv --outcomes $(SAFETY_RERUN) --work $(SAFETY_WORK)/rerun \
	    -j $(SAFETY_JOBS) --build-jobs $(SAFETY_JOBS) 2>&1 | tee $(SAFETY_WORK)/rerun/rerun.log; exit $${PIPESTATUS[0]}

# Top faults without effect in the checker's units of a finished campaign,
# run again with the compare-bit test
safety-recheck:
	mkdir -p $(SAFETY_WORK)/recheck
	$(SAFETY_CAMPAIGN) recheck --campaign $(SAFETY_WORK)/campaign --netlist $(SAFETY_TOP_FINAL) \
	    --work $(SAFETY_WORK)/recheck -j $(SAFETY_JOBS) --build-jobs $(SAFETY_JOBS) 2>&1 \
	    | tee $(SAFETY_WORK)/recheck/recheck.log; exit $${PIPESTATUS[0]}

safety-pilot:
	mkdir -p $(SAFETY_WORK)/pilot
	$(MAKE) --no-print-directory safety-run SAFETY_RUN_WORK=$(SAFETY_WORK)/pilot \
	    SAFETY_RUN_PLAN=$(SAFETY_PILOT_PLAN) SAFETY_RUN_TILE=$(SAFETY_TILE_FINAL) SAFETY_RUN_TOP=$(SAFETY_TOP_FINAL) \
	    SAFETY_RUN_JOBS=$(SAFETY_JOBS) 2>&1 | tee $(SAFETY_WORK)/pilot/pilot.log; exit $${PIPESTATUS[0]}

# =============================================================================
# Netlists of CI
# =============================================================================

# CI has no routed netlists, so the short run takes the tile's placed
# database and the top's synthesized netlist. Four failing cases follow,
# each on a top model of its own, built with one job so that they can run
# side by side.
safety-short:
	mkdir -p $(SAFETY_WORK)/short
	$(MAKE) --no-print-directory safety-run SAFETY_RUN_WORK=$(SAFETY_WORK)/short \
	    SAFETY_RUN_PLAN=$(SAFETY_SHORT_PLAN) SAFETY_RUN_TILE=$(SAFETY_TILE_PLACED) SAFETY_RUN_TOP=$(SAFETY_TOP_SYNTH) \
	    SAFETY_RUN_JOBS=$(SAFETY_SHORT_JOBS) SAFETY_RUN_FIGURES=--sampled-only 2>&1 \
	    | tee $(SAFETY_WORK)/short/short.log; exit $${PIPESTATUS[0]}
	$(MAKE) --no-print-directory --output-sync=target -j 4 safety-short-held-low safety-short-held-bit \
	    safety-short-two-bits safety-short-wrong-bit

# A bench that sees fault always low must stop at the reference fault.
safety-short-held-low:
	mkdir -p $(SAFETY_WORK)/short_held_low
	if $(SAFETY_CAMPAIGN) campaign --work $(SAFETY_WORK)/short_held_low --limit 1 -j 1 --build-jobs 1 \
	    --bench-patch $(SAFETY_HELD_LOW) \
	    --top-netlist $(SAFETY_WORK)/short/top/instrumented.v --top-samples $(SAFETY_WORK)/short/top/sample.csv \
	    > $(SAFETY_WORK)/short_held_low/campaign.log 2>&1; then \
	    cat $(SAFETY_WORK)/short_held_low/campaign.log; \
	    echo "safety-short: the bench with fault held low passed"; exit 1; fi
	cat $(SAFETY_WORK)/short_held_low/campaign.log
	grep -q "reference fault 1 is not detected" $(SAFETY_WORK)/short_held_low/campaign.log

# The compare cell of one result bit, stuck at 0 and at 1. The value that
# holds the bit at equal fails the walk's step of that bit, so it must give
# latent_revealed, and the other safe_detected.
safety-short-held-bit:
	mkdir -p $(SAFETY_WORK)/short_held_bit/top
	$(SAFETY_CAMPAIGN) compare-site --netlist $(SAFETY_TOP_SYNTH) --sites $(SAFETY_WORK)/short/top/sites.csv \
	    --samples $(SAFETY_WORK)/short/top/sample.csv --bit $(SAFETY_HELD_BIT) \
	    --out $(SAFETY_WORK)/short_held_bit/top/sample.csv
	$(SAFETY_SITES) instrument --level top --netlist $(SAFETY_TOP_SYNTH) --block rtl/mxu_tile.sv \
	    --sample $(SAFETY_WORK)/short_held_bit/top/sample.csv --out $(SAFETY_WORK)/short_held_bit/top/instrumented.v
	$(SAFETY_CAMPAIGN) campaign --work $(SAFETY_WORK)/short_held_bit -j 1 --build-jobs 1 \
	    --top-netlist $(SAFETY_WORK)/short_held_bit/top/instrumented.v \
	    --top-samples $(SAFETY_WORK)/short_held_bit/top/sample.csv 2>&1 \
	    | tee $(SAFETY_WORK)/short_held_bit/campaign.log; exit $${PIPESTATUS[0]}
	test "$$(awk -F, 'NR > 1 && $$2 > 1 {print $$7}' $(SAFETY_WORK)/short_held_bit/top/results.csv | sort | xargs)" \
	    = "latent_revealed safe_detected"

# A bench that inverts bit 0 along with each tested bit sees every forced
# compare mismatch whatever the compare does, so its golden run must fail.
safety-short-two-bits:
	mkdir -p $(SAFETY_WORK)/short_two_bits
	$(SAFETY_CAMPAIGN) build --level top --work $(SAFETY_WORK)/short_two_bits --build-jobs 1 \
	    --netlist $(SAFETY_WORK)/short/top/instrumented.v --samples $(SAFETY_WORK)/short/top/sample.csv \
	    --bench-patch $(SAFETY_TWO_BITS)
	if $(SAFETY_CAMPAIGN) golden --level top --work $(SAFETY_WORK)/short_two_bits \
	    > $(SAFETY_WORK)/short_two_bits/golden.log 2>&1; then \
	    cat $(SAFETY_WORK)/short_two_bits/golden.log; \
	    echo "safety-short: the bench that forces two bits passed"; exit 1; fi
	cat $(SAFETY_WORK)/short_two_bits/golden.log
	grep -q "forced compares not on their bit alone" $(SAFETY_WORK)/short_two_bits/golden.log

# A bench that writes INJECT_BIT without its bit 4 sees the walk's steps 16
# to 31 fail on a correct design, so its golden run must fail.
safety-short-wrong-bit:
	mkdir -p $(SAFETY_WORK)/short_wrong_bit
	$(SAFETY_CAMPAIGN) build --level top --work $(SAFETY_WORK)/short_wrong_bit --build-jobs 1 \
	    --netlist $(SAFETY_WORK)/short/top/instrumented.v --samples $(SAFETY_WORK)/short/top/sample.csv \
	    --bench-patch $(SAFETY_WRONG_BIT)
	if $(SAFETY_CAMPAIGN) golden --level top --work $(SAFETY_WORK)/short_wrong_bit \
	    > $(SAFETY_WORK)/short_wrong_bit/golden.log 2>&1; then \
	    cat $(SAFETY_WORK)/short_wrong_bit/golden.log; \
	    echo "safety-short: the bench that writes INJECT_BIT wrongly passed"; exit 1; fi
	cat $(SAFETY_WORK)/short_wrong_bit/golden.log
	grep -q "injection walk gave fail, bits missed 0xffff0000" $(SAFETY_WORK)/short_wrong_bit/golden.log
