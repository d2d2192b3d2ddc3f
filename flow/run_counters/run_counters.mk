ECO_OUT := build/kse_top_run_counters
ECO_PATCH := eco/run_counters/run_counters.patch
ECO_FLOW := flow/run_counters
ECO_SRC := $(ECO_OUT)/src

$(ECO_OUT)/%: LIB_FILES := $(TOP_LIB_FILES)
$(ECO_OUT)/%: LEF_FILES := $(TOP_LEF_FILES)

# PATCHED SOURCES
# The release's RTL and bench are copied and patched in the build folder, so the frozen
# files stay as they are. A hunk that needs fuzz, or any reject, stops the copy.
ECO_RTL := $(patsubst $(TOP_RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v))

$(ECO_OUT)/src.stamp: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	$(call content_stamp,patch -p1 --fuzz=0)

$(ECO_RTL) &: $(ECO_OUT)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  | tee $(ECO_OUT)/patch.log
	! grep -Ei 'fuzz|reject|hunk.*failed' $(ECO_OUT)/patch.log
	touch $(ECO_RTL)

.PHONY: eco-src
eco-src: $(ECO_RTL)

# REFERENCE SYNTHESIS
# The patched RTL goes through the release's own synthesis call, with the tiles as black
# boxes on their slow timing view. Its netlist is the reference of the ECO.
eco_synth = $(call synthesize,kse_top,$(ECO_RTL),kse_tile,$(TOP_KEEP),$(TOP_SDC),,$(ECO_OUT)/1_synth.v,$(ECO_OUT)/1_synth_stages,$(ECO_OUT)/reports)

$(ECO_OUT)/1_synth.stamp: $(ECO_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(eco_synth))

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.stamp
	mkdir -p $(ECO_OUT)/reports
	$(eco_synth) 2>&1 | tee $(ECO_OUT)/1_synth.log

.PHONY: eco-synth
eco-synth: $(ECO_OUT)/1_synth.v

# RELEASE DATABASE
# The ECO starts from the release's top, whose DEF and netlist must be those of the
# hand-off manifest. The GDS merge writes the date of its run into BGNLIB and BGNSTR, so
# the GDS is compared with those dates zeroed, against the release 1.2 GDS so read.
ECO_MANIFEST := runs/handoff_manifest.tsv
ECO_BASE_GDS_UNDATED := e8dea4d390bb694374522229d94b1b4d953e4e57cfb336de2699e2d7366e3683
ECO_BASE_INPUTS := $(addprefix $(TOP_OUT)/,6_final.def 6_final.v 6_final.gds 6_final.odb)

$(ECO_OUT)/base.stamp: $(ECO_BASE_INPUTS) $(ECO_MANIFEST) $(ECO_FLOW)/base_check.py FORCE
	$(call content_stamp,$(ECO_BASE_GDS_UNDATED))

$(ECO_OUT)/reports/base.txt $(ECO_OUT)/6_base.odb &: $(ECO_OUT)/base.stamp
	mkdir -p $(ECO_OUT)/reports
	python3 $(ECO_FLOW)/base_check.py --manifest $(ECO_MANIFEST) --def $(TOP_OUT)/6_final.def \
	  --netlist $(TOP_OUT)/6_final.v --gds $(TOP_OUT)/6_final.gds --gds-undated $(ECO_BASE_GDS_UNDATED) \
	  --report $(ECO_OUT)/reports/base.txt
	cp $(TOP_OUT)/6_final.odb $(ECO_OUT)/6_base.odb

.PHONY: eco-base
eco-base: $(ECO_OUT)/reports/base.txt

# CHANGED CONES
# The candidate registers of the patch whose fan-in differs between the release's
# synthesis and the reference, in structure and then in function, and the plan of the
# gates that rebuild them. The ECO stops unless the reference keeps every register of the
# release, adds exactly the planned ones and no clock gate.
ECO_CANDIDATES := $(ECO_FLOW)/endpoints.txt
ECO_CONE_LIBS := $(call asap7_libs,LVT SLVT,SS)
# $(call eco_cones,reference,plan,report)
eco_cones = python3 $(ECO_FLOW)/cones.py --top kse_top --base $(TOP_OUT)/1_synth.v --reference $(1) \
  --lefs $(TOP_LEF_FILES) --libs $(ECO_CONE_LIBS) --candidates $(ECO_CANDIDATES) --plan $(2) --report $(3)

$(ECO_OUT)/cones.stamp: $(ECO_OUT)/1_synth.v $(TOP_OUT)/1_synth.v $(TOP_TILE_LEF) $(ECO_CANDIDATES) $(ECO_FLOW)/cones.py \
  sim/scan_chains.py FORCE
	$(call content_stamp,$(call eco_cones,$(ECO_OUT)/1_synth.v,$(ECO_OUT)/cones.tcl,$(ECO_OUT)/reports/cones.txt))

$(ECO_OUT)/cones.tcl $(ECO_OUT)/reports/cones.txt &: $(ECO_OUT)/cones.stamp
	mkdir -p $(ECO_OUT)/reports
	$(call eco_cones,$(ECO_OUT)/1_synth.v,$(ECO_OUT)/cones.tcl,$(ECO_OUT)/reports/cones.txt) | tee $(ECO_OUT)/cones.log

.PHONY: eco-cones eco-guard-fault
eco-cones: $(ECO_OUT)/cones.tcl

# A copy of the reference in which one register of the release is renamed must stop it.
ECO_GUARD_FAULT_REGISTER := u_regs.start_q
eco-guard-fault: $(ECO_OUT)/1_synth.v $(TOP_OUT)/1_synth.v
	mkdir -p $(ECO_OUT)/guard_fault
	sed 's/$(subst .,\.,$(ECO_GUARD_FAULT_REGISTER))\$$/$(ECO_GUARD_FAULT_REGISTER)_renamed$$/' $(ECO_OUT)/1_synth.v \
	  > $(ECO_OUT)/guard_fault/1_synth.v
	! cmp -s $(ECO_OUT)/1_synth.v $(ECO_OUT)/guard_fault/1_synth.v
	if $(call eco_cones,$(ECO_OUT)/guard_fault/1_synth.v,$(ECO_OUT)/guard_fault/cones.tcl,$(ECO_OUT)/guard_fault/cones.txt) \
	  > $(ECO_OUT)/guard_fault/cones.log; then cat $(ECO_OUT)/guard_fault/cones.log; \
	  echo "eco-guard-fault: a renamed register passed"; exit 1; fi
	grep -F 'registers of the release missing from the reference, such as $(ECO_GUARD_FAULT_REGISTER)' \
	  $(ECO_OUT)/guard_fault/cones.log
	@echo "eco-guard-fault: fails as it must"

# RESOLVED CONSTRAINTS
# The functional SDC with its port budgets named as sign-off counts them, at SS and at
# FF, by the hand-off's script: once on the release's layout and once on the edited one.
ECO_SDC_THREADS := 2
# $(call eco_resolve,netlist,parasitics,folder)
eco_resolve = python3 scripts/resolve_sdc.py --level kse_top --mode func --sdc $(TOP_SDC) \
  --helper $(HANDOFF_SDC_HELPER) --netlist $(1) --lefs $(TOP_LEF_FILES) \
  --corner SS $(2) $(TOP_LIB_FILES) --corner FF $(2) $(TOP_FAST_LIB_FILES) \
  --threads $(ECO_SDC_THREADS) --out $(3) --work $(3)/work
ECO_RESOLVE_SCRIPTS := scripts/resolve_sdc.py scripts/resolve_sdc.tcl scripts/handoff_sdc.py \
  scripts/handoff_design.tcl flow/lib/scan_enable.tcl $(HANDOFF_SDC_HELPER)

# $(call eco_sdc,name,netlist,parasitics)
define eco_sdc
$(ECO_OUT)/$(1).stamp: $(2) $(3) $(TOP_SDC) $(TOP_LIB_FILES) $(TOP_FAST_LIB_FILES) $(ECO_RESOLVE_SCRIPTS) FORCE
	$$(call content_stamp,$$(call eco_resolve,$(2),$(3),$(ECO_OUT)/$(1)))

$(ECO_OUT)/$(1)/kse_top.func.SS.sdc $(ECO_OUT)/$(1)/kse_top.func.FF.sdc &: $(ECO_OUT)/$(1).stamp
	mkdir -p $(ECO_OUT)/$(1)/work
	$$(call eco_resolve,$(2),$(3),$(ECO_OUT)/$(1)) | tee $(ECO_OUT)/$(1)/resolve.txt
endef
$(eval $(call eco_sdc,sdc_release,$(TOP_OUT)/6_final.v,$(TOP_OUT)/6_final.spef))
$(eval $(call eco_sdc,sdc,$(ECO_OUT)/6_edit.v,$(ECO_OUT)/6_edit.spef))

# LAYOUT STAGES
# Each runs the router on the top's own settings, timing setup at SS and hold at SS and FF.
ECO_PNR_THREADS := 4
ECO_HOOKS := $(TOOLS_DIR)/run_counters_hooks.tcl
ECO_COMMON := $(TOP_COMMON) $(ECO_HOOKS) $(addprefix $(TOP_FLOW)/,regions.tcl clock_report.tcl clock_balance.tcl \
  eco_common.tcl scan.tcl) $(TILE_FLOW)/scan.tcl $(ECO_FLOW)/common.tcl
eco_layout_env = RESULTS_DIR=$(ECO_OUT) REPORTS_DIR=$(ECO_OUT)/reports SDC_FILE=$(TOP_SDC) \
  SHIFT_SDC_FILE=$(TOP_SDC_SHIFT) ECO_HOOKS=$(ECO_HOOKS) $(top_corner_env)
eco_pnr = $(call pnr_threads,$(1),$(2),$(ECO_PNR_THREADS))

# EDIT
# The rebuilt cones, the sweep of the old ones, the new cells' sites, clock and scan,
# and the routes of the changed nets.
eco_edit_env = $(eco_layout_env) ECO_PLAN=$(ECO_OUT)/cones.tcl ECO_BASE_SPEF=$(TOP_OUT)/6_final.spef \
  ECO_BASE_SLOW_SDC=$(ECO_OUT)/sdc_release/kse_top.func.SS.sdc ECO_BASE_FAST_SDC=$(ECO_OUT)/sdc_release/kse_top.func.FF.sdc

$(ECO_OUT)/6_edit.stamp: $(ECO_OUT)/6_base.odb $(ECO_OUT)/cones.tcl $(TOP_OUT)/6_final.spef \
  $(ECO_OUT)/sdc_release/kse_top.func.SS.sdc $(ECO_OUT)/sdc_release/kse_top.func.FF.sdc \
  $(TOP_SDC) $(ECO_COMMON) $(ECO_FLOW)/edit.tcl FORCE
	$(call content_stamp,$(eco_edit_env) $(TOP_LIB_FILES) $(TOP_LEF_FILES) $(DONT_USE) $(call eco_pnr,$(ECO_FLOW)/edit.tcl,))

$(addprefix $(ECO_OUT)/,6_edit.odb 6_edit.def 6_edit.v 6_edit.spef) &: $(ECO_OUT)/6_edit.stamp
	mkdir -p $(ECO_OUT)/reports
	$(eco_edit_env) $(call eco_pnr,$(ECO_FLOW)/edit.tcl,$(ECO_OUT)/6_edit.log) > /dev/null

.PHONY: eco-edit eco-sdc
eco-edit: $(ECO_OUT)/6_edit.odb
eco-sdc: $(ECO_OUT)/sdc/kse_top.func.SS.sdc

# SHIFT HOLD
# Hold under the shift constraints, repaired on the edited layout ahead of the rounds.
$(ECO_OUT)/6_shift.stamp: $(ECO_OUT)/6_edit.odb $(TOP_SDC_SHIFT) $(ECO_COMMON) $(ECO_FLOW)/shift.tcl FORCE
	$(call content_stamp,$(eco_layout_env) $(TOP_LIB_FILES) $(TOP_LEF_FILES) $(DONT_USE) $(call eco_pnr,$(ECO_FLOW)/shift.tcl,))

$(addprefix $(ECO_OUT)/,6_shift.odb 6_shift.def) &: $(ECO_OUT)/6_shift.stamp
	mkdir -p $(ECO_OUT)/reports
	$(eco_layout_env) $(call eco_pnr,$(ECO_FLOW)/shift.tcl,$(ECO_OUT)/6_shift.log) > /dev/null

.PHONY: eco-shift-hold
eco-shift-hold: $(ECO_OUT)/6_shift.odb

# TIMING ROUNDS
# The base stage's rounds after the shift repair, timed with the constraints resolved on the edit.
eco_final_env = $(eco_layout_env) ECO_SLOW_SDC=$(ECO_OUT)/sdc/kse_top.func.SS.sdc ECO_FAST_SDC=$(ECO_OUT)/sdc/kse_top.func.FF.sdc

$(ECO_OUT)/6_final.stamp: $(ECO_OUT)/6_shift.odb $(ECO_OUT)/sdc/kse_top.func.SS.sdc $(ECO_OUT)/sdc/kse_top.func.FF.sdc \
  $(TOP_SDC) $(ECO_COMMON) $(ECO_FLOW)/final.tcl FORCE
	$(call content_stamp,$(eco_final_env) $(TOP_LIB_FILES) $(TOP_LEF_FILES) $(DONT_USE) $(call eco_pnr,$(ECO_FLOW)/final.tcl,))

$(addprefix $(ECO_OUT)/,6_final.odb 6_final.def 6_final.v 6_final.spef reports/6_final.txt) &: $(ECO_OUT)/6_final.stamp
	mkdir -p $(ECO_OUT)/reports
	$(eco_final_env) $(call eco_pnr,$(ECO_FLOW)/final.tcl,$(ECO_OUT)/6_final.log) > /dev/null

.PHONY: eco-final
eco-final: $(ECO_OUT)/6_final.odb

# GDS
# The same merge as the release's top: the kit's cells, then the tile's own layout in
# place of its empty cell.
ECO_GDS_SETTINGS := $(call gds_merge,kse_top,$(ECO_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TOP_LEF_FILES),$(TOP_CELL_GDS),$(ECO_OUT)/6_final_cells.gds)

$(ECO_OUT)/6_final.gds.stamp: $(ECO_OUT)/6_final.def $(GDS_MERGE_SCRIPT) $(TOP_FLOW)/tile_gds.py $(TOP_TILE_GDS) FORCE
	$(call content_stamp,$(ECO_GDS_SETTINGS) $(TOP_TILE_GDS))

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.gds.stamp
	{ $(ECO_GDS_SETTINGS) || test -s $(ECO_OUT)/6_final_cells.gds; } 2>&1 | tee $(ECO_OUT)/gds.log
	klayout -zz -r $(TOP_FLOW)/tile_gds.py -rd in_file=$(ECO_OUT)/6_final_cells.gds \
	  -rd def_file=$(ECO_OUT)/6_final.def -rd tile_file=$(TOP_TILE_GDS) -rd out_file=$@ 2>&1 | tee -a $(ECO_OUT)/gds.log

.PHONY: eco-gds
eco-gds: $(ECO_OUT)/6_final.gds

# NETLIST AGAINST THE REFERENCE
# Every endpoint of the ECO's netlist, scan pins aside, must have the function that it
# has in the reference. The release's netlist must fail the same check.
# $(call eco_compare,netlist,folder)
eco_compare = python3 $(ECO_FLOW)/cones.py --check --top kse_top --base $(1) --reference $(ECO_OUT)/1_synth.v \
  --lefs $(TOP_LEF_FILES) --libs $(ECO_CONE_LIBS) --plan $(2)/compare --report $(2)/compare.txt

.PHONY: eco-compare eco-compare-fault
eco-compare: $(ECO_OUT)/6_final.v $(ECO_OUT)/1_synth.v
	mkdir -p $(ECO_OUT)/compare
	$(call eco_compare,$(ECO_OUT)/6_final.v,$(ECO_OUT)/compare)

eco-compare-fault: $(TOP_OUT)/6_final.v $(ECO_OUT)/1_synth.v
	mkdir -p $(ECO_OUT)/compare_fault
	if $(call eco_compare,$(TOP_OUT)/6_final.v,$(ECO_OUT)/compare_fault); then \
	  echo "eco-compare-fault: the release's netlist passed"; exit 1; fi
	@echo "eco-compare-fault: fails as it must"

# SHIFT MODE
# The final layout under the shift constraints; the check fails on negative slack.
$(ECO_OUT)/6_final_shift.stamp: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.spef $(TOP_SDC_SHIFT) $(ECO_COMMON) \
  $(ECO_FLOW)/shift_check.tcl FORCE
	$(call content_stamp,$(eco_layout_env) $(TOP_LIB_FILES) $(DONT_USE) $(call eco_pnr,$(ECO_FLOW)/shift_check.tcl,))

$(ECO_OUT)/reports/6_final_shift.figures.txt: $(ECO_OUT)/6_final_shift.stamp
	$(eco_layout_env) $(call eco_pnr,$(ECO_FLOW)/shift_check.tcl,$(ECO_OUT)/6_final_shift.log) > /dev/null

.PHONY: eco-shift
eco-shift: $(ECO_OUT)/reports/6_final_shift.figures.txt

# PICTURE
# Drawn into the ECO's folder; image-eco then copies it into doc/images for a commit.
ECO_IMAGE := $(ECO_OUT)/images/kse_top_run_counters.png

$(ECO_IMAGE): $(ECO_OUT)/6_final.def $(TOP_FLOW)/image.tcl $(ECO_FLOW)/image_view.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ LEF_FILES="$(TOP_LEF_FILES)" IMAGE_VIEW=../run_counters/image_view.tcl \
	  IMAGE_CAPTION="$(call image_caption,image-eco)" IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) \
	  $(call view,$(TOP_FLOW)/image.tcl,$(ECO_OUT)/image.log) > /dev/null

.PHONY: image-eco
image-eco: $(ECO_IMAGE)
	cp $(ECO_IMAGE) doc/images/kse_top_run_counters.png
