SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef

# $(call asap7_libs,flavours,corner)
asap7_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz)

# LVT is the base flavour and SLVT serves late paths. The RVT buffers are read only for the
# boundary driver that the constraints name, and are never placed.
LIB_FILES := $(strip $(call asap7_libs,LVT SLVT,SS) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)
LEF_FILES := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# Cells kept out of both levels: RVT, the smallest sizes (crowded pins), scan flops and clock
# gates until they are placed on purpose, and flops without a scan twin (DFFHQx4, the
# falling-edge, latch and asynchronous-reset flops).
DONT_USE := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*

export PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and of its settings. The stamp is rewritten,
# and the stage redone, only when that content changes, never for a newer date alone.
# $(call content_stamp,settings)
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))' | sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# LEVELS
include flow/kse_tile/tile.mk
-include flow/kse_top/top.mk
-include scripts/correlation.mk

# CHECKS AND SIMULATIONS OF THE PROJECT'S OWN
-include scripts/checks.mk
-include sim/sim.mk
-include scripts/analysis.mk
-include scripts/analysis2.mk
-include flow/handoff.mk

# FUNCTIONAL ECOS
# Each is made on the signed-off database of its level, which make still rebuilds unchanged.
-include flow/run_counters/run_counters.mk
-include scripts/eco_checks.mk

# THE 1.4 GHZ GRADE
-include flow/grade_1400.mk
-include scripts/grade_checks.mk
-include flow/grade_handoff.mk
-include scripts/grade_correlation.mk

# SATURATION OF THE RUN COUNTERS
# The counters saturate only after 2^32 - 1 cycles, so a bench of the patch's own presets
# them near all ones during a run. It reaches inside the design, so it runs on the patched
# RTL alone, from a random start of the top's registers, as the release runs do.
COUNTERS_SIM_OUT := build/sim/counters
COUNTERS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kse_top_run_counters.json'))['files']))")
.PHONY: sim-counters
sim-counters: eco-src $(SIM_CELLS)
	mkdir -p $(COUNTERS_SIM_OUT)
	printf '%s\n' $(COUNTERS_RTL) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(ECO_SRC)/tb/kse_counters_tb.sv > $(COUNTERS_SIM_OUT)/files.f
	for seed in 1 2; do \
	  $(call simulate,$(COUNTERS_SIM_OUT)/files.f,kse_counters_tb,$(call sim_random_start,$$seed,kse_top) +seed=$$seed,$(COUNTERS_SIM_OUT)/seed_$$seed.log,BENCH PASS) || exit 1; \
	done

.PHONY: help
help:
	@echo "Targets:"
	@echo "  ci                 the checks that CI runs"
	@echo "  signoff            every level to GDS, the ECO, the sign-off command and the own checks"
	@echo "  release            signoff with the release bars, then the hand-off views and their checks"
	@echo "  handoff check-model  the hand-off views in build/handoff and their model checks"
	@echo "  handoff-eco        the hand-off with the run-counters ECO's top, and its checks"
	@echo "  eco-src eco-synth eco-base eco-edit eco-final eco-gds  the run-counters ECO, stage by stage"
	@echo "  eco-compare eco-shift checks-eco sim-counters  the ECO's own checks"
	@echo "  check-handoff-sdc  the hand-off constraints against the project's, on the hand-off layout"
	@echo "  synth-tile synth-tile-lanes1 gpl-tile place-tile cts-tile route-tile final-tile"
	@echo "  gds-tile views-tile equiv-tile equiv-tile-gpl count image-tile"
	@echo "  synth-top place-top cts-top route-top final-top gds-top image-top"
	@echo "  checks check-floorplan check-vt check-slices check-clocks check-flat check-faults"
	@echo "  fourstate fourstate-final scan-shift"

# CONTINUOUS INTEGRATION
# Function at both levels, the tile's flow through global placement with its
# proof against the RTL, the early sign-off of both levels, and the project's
# floorplan check. Each sign-off run has a folder of its own.
CI_OUT := build/ci
CI_JOBS := 12

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-eco ci-grade
ci: ci-function ci-flow ci-early ci-checks ci-eco ci-grade

ci-function:
	signoff run signoff/kse_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/kse_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function

ci-flow: gpl-tile equiv-tile-gpl

ci-early: gpl-tile views-tile synth-top
	signoff run signoff/kse_tile.toml --early $(TILE_OUT)/3_gpl.def --out $(CI_OUT)/tile_early
	signoff run signoff/kse_top.toml --early $(TOP_OUT)/1_synth.v --out $(CI_OUT)/top_early

ci-checks: gpl-tile place-top
	$(MAKE) check-floorplan LEVEL=kse_tile DEF=$(TILE_OUT)/3_gpl.def
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(TOP_OUT)/3_place.def

# The run-counters ECO: its patched RTL and bench, the saturation bench, and the early
# sign-off of its reference synthesis.
ci-eco: eco-synth sim-counters
	signoff run signoff/kse_top_run_counters.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/run_counters_function
	signoff run signoff/kse_top_run_counters.toml --early $(ECO_OUT)/1_synth.v --out $(CI_OUT)/run_counters_early

# The 1.4 GHz grade: function at both levels with the grade's macro, the tile's flow through
# global placement with its proof and its early sign-off, and the top's early sign-off on
# its synthesis.
ci-grade: eco-src
	signoff run signoff/kse_tile_1400.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/tile_1400_function
	signoff run signoff/kse_top_1400.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/top_1400_function
	$(MAKE) grade-tile-gpl-tile grade-tile-equiv-tile-gpl
	signoff run signoff/kse_tile_1400.toml --early $(GRADE_TILE_OUT)/3_gpl.def --out $(CI_OUT)/tile_1400_early
	$(MAKE) grade-tile-views-tile grade-top-synth-top
	signoff run signoff/kse_top_1400.toml --early $(GRADE_TOP_OUT)/1_synth.v --out $(CI_OUT)/top_1400_early

# SIGN-OFF
# Every level from its committed files to GDS, the sign-off command on the
# tile and then on the top, whose levels check reads the tile's run, and the
# project's own checks and simulations on the final databases. The 1.4 GHz
# grade's levels and checks follow (signoff-1400, in flow/grade_1400.mk).
SIGNOFF_JOBS := 4
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moved the figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-eco signoff-own
signoff: signoff-tile signoff-top signoff-eco signoff-own signoff-1400

signoff-tile: views-tile gds-tile
	signoff run signoff/kse_tile.toml --out build/signoff_tile -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile

# The run-counters ECO on the signed-off top, once the top has passed: the release's
# database checked against the hand-off manifest, the ECO's stages and GDS, and its own
# sign-off run, whose levels check reads the tile's run as the top's does.
signoff-eco: signoff-top
	$(MAKE) eco-base eco-final eco-gds
	signoff run signoff/kse_top_run_counters.toml --out build/signoff_run_counters -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks on both levels as signed off, then on the ECO's layout, with the ECO's
# shift timing, its netlist against the reference, the planted faults of both, and the
# counters' saturation bench.
signoff-own: signoff-eco
	$(MAKE) checks
	$(MAKE) check-floorplan LEVEL=kse_tile DEF=$(TILE_OUT)/6_final.def
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(TOP_OUT)/6_final.def
	$(MAKE) fourstate-final
	$(MAKE) scan-shift
	$(MAKE) scan-capture
	$(MAKE) scan-count
	$(MAKE) check-unclocked-fault
	$(MAKE) checks-eco
	$(MAKE) eco-shift eco-compare eco-compare-fault eco-guard-fault
	$(MAKE) sim-counters

# RELEASE
# The sign-off of every level with the release bars, under which nothing may stay open,
# then the hand-off, whose top is the ECO's, with the model checks against flat timing,
# the hand-off constraints against the project's, and each check's planted fault, the
# 1.4 GHz grade's hand-off and its checks, and the correlation table of the three
# 1.2 GHz levels. Every output goes into build/, and the
# checkout must end as clean as it began.
# The record (runs/signoff.csv) is renewed by a sign-off run of its own,
# make signoff SIGNOFF_FLAGS=--record, since the release run must not write into the checkout.
RELEASE_FLAGS ?= --release
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)"
	$(MAKE) handoff-eco
	$(MAKE) handoff-1400
	$(MAKE) correlation CORRELATION_ECO_OUT=$(ECO_OUT) CORRELATION_COMMIT=$$(git rev-parse --short HEAD) CORRELATION_RUN="make release"
	$(MAKE) check-checkout
