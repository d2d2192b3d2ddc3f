# BENCHES OF THE PATCHES
# The run counters saturate only after 2^32 - 1 cycles, so a bench of the run-counters patch
# presets them near all ones during a run, and the counter clear's bench traces both counters
# edge by edge. Both reach inside the design, so they run on the patched RTL alone, from a
# random start of the top's registers, as the release runs do, the clear's at the grade's
# period.
COUNTERS_SIM_OUT := build/sim/counters
COUNTERS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kse_top.json'))['files']))")

.PHONY: sim-counters
sim-counters: eco-src $(SIM_CELLS)
	mkdir -p $(COUNTERS_SIM_OUT)
	printf '%s\n' $(COUNTERS_RTL) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(ECO_SRC)/tb/kse_counters_tb.sv > $(COUNTERS_SIM_OUT)/files.f
	for seed in 1 2; do \
	  $(call simulate,$(COUNTERS_SIM_OUT)/files.f,kse_counters_tb,$(call sim_random_start,$$seed,kse_top) +seed=$$seed,$(COUNTERS_SIM_OUT)/seed_$$seed.log,BENCH PASS) || exit 1; \
	done

CLEAR_SIM_OUT := build/sim/clear
CLEAR_DESIGN := designs/kse_top_1400.json
CLEAR_SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CLEAR_DESIGN)'))['files']))")
CLEAR_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(CLEAR_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: sim-clear
sim-clear: SIM_CACHE := $(CLEAR_SIM_OUT)/cache
sim-clear: clear-src $(SIM_CELLS)
	mkdir -p $(CLEAR_SIM_OUT)
	printf '%s\n' $(CLEAR_SIM_RTL) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(CLEAR_SRC)/tb/kse_clear_tb.sv > $(CLEAR_SIM_OUT)/files.f
	for seed in 1 2; do \
	  $(call simulate,$(CLEAR_SIM_OUT)/files.f,kse_clear_tb,$(call sim_random_start,$$seed,kse_top) +define+KSE_GRADE_1400 \
	    +seed=$$seed +period_ns=$(CLEAR_PERIOD_NS),$(CLEAR_SIM_OUT)/seed_$$seed.log,BENCH PASS) || exit 1; \
	done
