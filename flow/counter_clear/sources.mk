CLEAR_OUT := build/kse_top_1400_counter_clear
CLEAR_SRC := $(CLEAR_OUT)/src
CLEAR_PATCH := eco/counter_clear/counter_clear.patch
CLEAR_DESIGN := designs/kse_top_1400_counter_clear.json

# PATCHED SOURCES
# The run-counters copy, as its own patch leaves it, is copied and patched once more, so this
# file must be read after flow/run_counters/run_counters.mk and flow/grade_1400.mk. A hunk that
# needs fuzz, or any reject, stops the copy.
CLEAR_RTL := $(patsubst $(ECO_SRC)/%,$(CLEAR_SRC)/%,$(ECO_RTL))
CLEAR_BENCHES := $(addprefix $(CLEAR_SRC)/tb/,kse_tb.sv kse_clear_tb.sv)

$(CLEAR_OUT)/src.stamp: $(ECO_OUT)/src.stamp $(ECO_RTL) $(CLEAR_PATCH) FORCE
	$(call content_stamp,patch -p1 --fuzz=0)

$(CLEAR_RTL) $(CLEAR_BENCHES) &: $(CLEAR_OUT)/src.stamp
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CLEAR_SRC)/
	patch -d $(CLEAR_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -i $(abspath $(CLEAR_PATCH)) \
	  | tee $(CLEAR_OUT)/patch.log
	! grep -Ei 'fuzz|reject|hunk.*failed' $(CLEAR_OUT)/patch.log
	touch $(CLEAR_RTL) $(CLEAR_BENCHES)

.PHONY: clear-src
clear-src: $(CLEAR_RTL) $(CLEAR_BENCHES)

# REFERENCE SYNTHESIS
# The patched RTL through the grade top's own synthesis call: the grade's macro and
# constraints, with the grade tile's slow timing view for the black boxes.
CLEAR_SDC := constraints/kse_top_1400.func.sdc
CLEAR_TILE_LIB := $(GRADE_TILE_OUT)/kse_tile_ss.lib
CLEAR_LIB_FILES := $(filter-out $(TOP_TILE_LIB),$(TOP_LIB_FILES)) $(CLEAR_TILE_LIB)

$(CLEAR_OUT)/%: LIB_FILES := $(CLEAR_LIB_FILES)

clear_synth = $(call synthesize,kse_top,$(CLEAR_RTL),kse_tile,$(TOP_KEEP),$(CLEAR_SDC),,$(CLEAR_OUT)/1_synth.v,$(CLEAR_OUT)/1_synth_stages,$(CLEAR_OUT)/reports,KSE_GRADE_1400)

$(CLEAR_OUT)/1_synth.stamp: $(CLEAR_RTL) $(CLEAR_SDC) $(CLEAR_TILE_LIB) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(clear_synth))

$(CLEAR_OUT)/1_synth.v: $(CLEAR_OUT)/1_synth.stamp
	mkdir -p $(CLEAR_OUT)/reports
	$(clear_synth) 2>&1 | tee $(CLEAR_OUT)/1_synth.log

.PHONY: clear-synth
clear-synth: $(CLEAR_OUT)/1_synth.v

# EDGE BENCH
# The clear's own bench presets the counters and traces them edge by edge from inside the
# design, so it runs on the patched RTL alone, from a random start of the top's registers and
# at the grade's period.
CLEAR_SIM_OUT := $(CLEAR_OUT)/sim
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
