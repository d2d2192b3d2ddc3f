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
# Each evaluation writes a temporary file of its own, so that make calls that run side by
# side can read the same stamp: while the content stands, none of them rewrites it.
# $(call content_stamp,settings)
define content_stamp
@mkdir -p $(@D)
@new=$$(mktemp $@.new.XXXXXX); \
{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))' | sha256sum; } > $$new; \
if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# LEVELS
include flow/kse_tile/tile.mk
include flow/sources.mk
-include flow/kse_top/top.mk
-include scripts/correlation.mk

# CHECKS AND SIMULATIONS OF THE PROJECT'S OWN
-include scripts/checks.mk
-include sim/sim.mk
-include sim/benches.mk
-include sim/reset_edge.mk
-include sim/response_edge.mk
-include scripts/analysis.mk
-include scripts/analysis2.mk
-include flow/handoff.mk

# CHECKS OF A TOP WITH THE RUN COUNTERS
# The broken-chain fault at a run counter bit, which the grade's checks plant, and the hand-off
# from a top's folder.
-include scripts/eco_checks.mk

# THE 1.4 GHZ GRADE
-include flow/grade_1400.mk
-include scripts/grade_checks.mk
-include flow/grade_handoff.mk
-include scripts/grade_correlation.mk
-include scripts/spare_checks.mk

.PHONY: help
help:
	@echo "Targets:"
	@echo "  ci                 the checks that CI runs"
	@echo "  signoff            all four levels to GDS, the sign-off command on each, the own checks and both"
	@echo "                     hand-offs, as a graph of stages side by side (logs in build/stages)"
	@echo "  release            signoff with the release bars, the correlation tables and the checkout check"
	@echo "  signoff-1400       the 1.4 GHz grade's part of the graph: layouts, sign-off, own checks, hand-off"
	@echo "  eco-src clear-src  the patched source copies of the 1.2 GHz top and of the grade's top"
	@echo "  handoff check-model  the hand-off views in build/handoff and their model checks"
	@echo "  handoff-checked    the 1.2 GHz hand-off with the model and constraint checks and their faults"
	@echo "  check-handoff-sdc  the hand-off constraints against the project's, on the hand-off layout"
	@echo "  sim-counters sim-clear sim-reset-edge sim-response-edge"
	@echo "                     the benches of the counters, the clear, the reset edges and the response edges"
	@echo "  synth-tile synth-tile-lanes1 gpl-tile place-tile cts-tile route-tile final-tile"
	@echo "  gds-tile views-tile equiv-tile equiv-tile-gpl count image-tile"
	@echo "  synth-top place-top cts-top route-top final-top gds-top image-top"
	@echo "  checks check-floorplan check-vt check-slices check-clocks check-flat check-faults"
	@echo "  fourstate fourstate-final scan-shift"

# CONTINUOUS INTEGRATION
# Function at both levels of both parts, the benches of the patches and of the reset edges,
# the tile's flow through global placement with its proof against the RTL, the early sign-off
# of every level, and the project's floorplan check. Each sign-off run has a folder of its own.
CI_OUT := build/ci
CI_JOBS := 12

.PHONY: ci ci-function ci-benches ci-flow ci-early ci-checks ci-grade
ci: ci-function ci-benches ci-flow ci-early ci-checks ci-grade

ci-function: eco-src
	signoff run signoff/kse_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/kse_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function

ci-benches: sim-counters sim-clear sim-reset-edge sim-response-edge

ci-flow: gpl-tile equiv-tile-gpl

ci-early: gpl-tile views-tile synth-top
	signoff run signoff/kse_tile.toml --early $(TILE_OUT)/3_gpl.def --out $(CI_OUT)/tile_early
	signoff run signoff/kse_top.toml --early $(TOP_OUT)/1_synth.v --out $(CI_OUT)/top_early

ci-checks: gpl-tile place-top
	$(MAKE) check-floorplan LEVEL=kse_tile DEF=$(TILE_OUT)/3_gpl.def
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(TOP_OUT)/3_place.def

# The 1.4 GHz grade: function at both levels with the grade's macro, the tile's flow through
# global placement with its proof and its early sign-off, and the top's early sign-off on
# its synthesis.
ci-grade: clear-src
	signoff run signoff/kse_tile_1400.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/tile_1400_function
	signoff run signoff/kse_top_1400.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/top_1400_function
	$(MAKE) grade-tile-gpl-tile grade-tile-equiv-tile-gpl
	signoff run signoff/kse_tile_1400.toml --early $(GRADE_TILE_OUT)/3_gpl.def --out $(CI_OUT)/tile_1400_early
	$(MAKE) grade-tile-views-tile grade-top-synth-top
	signoff run signoff/kse_top_1400.toml --early $(GRADE_TOP_OUT)/1_synth.v --out $(CI_OUT)/top_1400_early

# SIGN-OFF
# Every level from its committed files to GDS, the sign-off command on each of the four
# levels, whose levels check reads the run of the tile under it, the project's own checks
# and simulations on the final databases, and both hand-offs with their checks. The work is
# a graph of stages (STAGE GRAPH, below), of which make runs up to STAGE_JOBS side by side.
SIGNOFF_JOBS := 4
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moved the
# figures. Each run with --record rewrites that file, so such runs go one stage at a time.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-own
signoff:
	rm -rf $(STAGE_OUT)
	$(MAKE) -j $(STAGE_JOBS) --no-print-directory signoff-graph
	@$(call stage_summary)

# The bodies of the stages, each a serial make call of its own.
signoff-tile: views-tile gds-tile
	signoff run signoff/kse_tile.toml --out build/signoff_tile -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks on both levels as signed off, the planted faults, and the benches of the
# patches, of the reset edges and of the response edges on the RTL.
signoff-own:
	$(MAKE) checks
	$(MAKE) check-floorplan LEVEL=kse_tile DEF=$(TILE_OUT)/6_final.def
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(TOP_OUT)/6_final.def
	$(MAKE) fourstate-final
	$(MAKE) scan-shift
	$(MAKE) scan-capture
	$(MAKE) scan-count
	$(MAKE) check-unclocked-fault
	$(MAKE) sim-counters sim-clear sim-reset-edge sim-response-edge

# RELEASE
# The graph of make signoff with the release bars, under which nothing may stay open, and
# the correlation tables of both parts. The hand-offs are the 1.2 GHz top with its tile and
# the grade's, each with the model checks against flat timing, the hand-off constraints
# against the project's, and each check's planted fault. Every output goes into build/, and
# the checkout must end as clean as it began. The record (runs/signoff.csv) is renewed by a
# sign-off run of its own, make signoff SIGNOFF_FLAGS=--record, since the release run must
# not write into the checkout.
RELEASE_FLAGS ?= --release
.PHONY: release
release:
	rm -rf $(STAGE_OUT)
	$(MAKE) -j $(STAGE_JOBS) --no-print-directory release-graph SIGNOFF_FLAGS="$(RELEASE_FLAGS)"
	@$(call stage_summary)
	$(MAKE) check-checkout

# STAGE GRAPH
# A stage is one serial make call (make -j1, as each ran before the graph), with its output
# in STAGE_OUT/NAME.log and a row of STAGE_OUT/stages.tsv for its start, end and verdict.
# Stages that don't depend on each other run side by side, each on the thread counts that
# its tools are given, so that a run repeats exactly. Two stages never build the same file:
# the layouts are made before any stage that reads them, and a stage only reads them.
#
#   sources ─┬─ layout ──────┬─ signoff-tile ──── signoff-top ──── correlation
#            │               ├─ own
#            │               ├─ handoff
#            │               └──────────────┐
#            └─ layout-1400 ─┬──────────────┴─ checks-1400
#                            ├─ signoff-tile-1400 ── signoff-top-1400 ── correlation-1400
#                            └─ handoff-1400
#
# make starts a stage once its inputs are done and a slot is free, but among the stages that
# are ready it does not keep the order of the list: a stage that has waited for a slot can go
# before one whose inputs have just ended.
STAGE_JOBS = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,4)
STAGE_OUT := build/stages
STAGE_MAKE = $(MAKE) -j1 --no-print-directory
# $(call stage,name,make goals and variables)
stage = @scripts/stage.sh $(STAGE_OUT) $(1) $(STAGE_MAKE) $(2)
stage_summary = echo "Stages (name, start, end, minutes, verdict):"; cat $(STAGE_OUT)/stages.tsv; \
  grep -h '^SIGNOFF ' $(STAGE_OUT)/*.log || true

STAGES := sources layout layout-1400 signoff-tile signoff-top own handoff \
  signoff-tile-1400 signoff-top-1400 checks-1400 handoff-1400 correlation correlation-1400
.PHONY: signoff-graph release-graph $(addprefix stage-,$(STAGES))
signoff-graph: stage-signoff-top-1400 stage-signoff-top stage-own stage-checks-1400 stage-handoff \
  stage-handoff-1400
release-graph: signoff-graph stage-correlation-1400 stage-correlation

stage-sources:
	$(call stage,sources,eco-src clear-src)
stage-layout: stage-sources
	$(call stage,layout,views-tile gds-tile final-top gds-top)
stage-layout-1400: stage-sources
	$(call stage,layout-1400,grade-tile-views-tile grade-tile-gds-tile grade-top-final-top grade-top-gds-top)
stage-signoff-tile: stage-layout
	$(call stage,signoff-tile,signoff-tile)
stage-signoff-top: stage-signoff-tile
	$(call stage,signoff-top,signoff-top)
stage-own: stage-layout
	$(call stage,own,signoff-own)
stage-handoff: stage-layout
	$(call stage,handoff,handoff-checked)
stage-signoff-tile-1400: stage-layout-1400
	$(call stage,signoff-tile-1400,signoff-tile-1400)
stage-signoff-top-1400: stage-signoff-tile-1400
	$(call stage,signoff-top-1400,signoff-top-1400)
# The pin check reads the 1.2 GHz top's DEF.
stage-checks-1400: stage-layout-1400 stage-layout
	$(call stage,checks-1400,checks-1400)
stage-handoff-1400: stage-layout-1400
	$(call stage,handoff-1400,handoff-1400)
stage-correlation: stage-signoff-top
	$(call stage,correlation,correlation CORRELATION_COMMIT=$$(git rev-parse --short HEAD) CORRELATION_RUN="make release")
stage-correlation-1400: stage-signoff-top-1400
	$(call stage,correlation-1400,correlation-1400 CORRELATION_COMMIT=$$(git rev-parse --short HEAD) CORRELATION_RUN="make release")
