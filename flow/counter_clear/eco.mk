# THE COUNTER CLEAR IN METAL
# The change is made on the grade top's final layout with its spare cells: a patch of the
# netlist on spares alone, its new and changed nets routed within M1 to M4 with every other
# net held as it is, and the grade top's final views of the result. This file must be read
# after flow/counter_clear/sources.mk and the grade's files.
CLEAR_FLOW := flow/counter_clear
CLEAR_BASE := $(GRADE_TOP_OUT)
CLEAR_MANIFEST := runs/grade_top_1400_manifest.tsv
CLEAR_LEF_FILES = $(GRADE_TOP_LEF_FILES)
CLEAR_CONE_LIBS := $(call asap7_libs,LVT SLVT,SS)
CLEAR_PNR_THREADS := 4
CLEAR_TIMING_JOBS := 2

$(CLEAR_OUT)/%: LEF_FILES = $(CLEAR_LEF_FILES)

clear_pnr = $(call pnr_threads,$(1),$(2),$(CLEAR_PNR_THREADS))

# MANIFEST OF THE START
# Written from the grade top as it is built, for a commit: the DEF, netlist, database and
# GDS, the spare tables, and the GDS with its dates zeroed, since the merge writes the date
# of its run into it.
CLEAR_BASE_ROWS := kse_top.def=grade-top-final-top=6_final.def kse_top.v=grade-top-final-top=6_final.v \
  kse_top.odb=grade-top-final-top=6_final.odb kse_top.gds=grade-top-gds-top=6_final.gds \
  spares.tsv=grade-top-place-top=spares.tsv spare_clusters.tsv=grade-top-place-top=spare_clusters.tsv

.PHONY: clear-manifest
clear-manifest:
	python3 $(CLEAR_FLOW)/manifest.py write --folder $(CLEAR_BASE) --target clear-manifest --out $(CLEAR_MANIFEST) \
	  --files $(CLEAR_BASE_ROWS)

# START
# The grade top's files must be those of the manifest. They are copied into base/, which
# every later stage reads, and where the start's timing sessions run.
CLEAR_START := $(CLEAR_OUT)/base
CLEAR_START_FILES := $(addprefix $(CLEAR_START)/,6_final.def 6_final.v 6_final.odb 6_final.spef spares.tsv spare_clusters.tsv)
# $(call clear_base_check,manifest,report)
clear_base_check = python3 $(ECO_FLOW)/base_check.py --manifest $(1) --def $(CLEAR_BASE)/6_final.def \
  --netlist $(CLEAR_BASE)/6_final.v --gds $(CLEAR_BASE)/6_final.gds \
  --gds-undated "$$(awk -F'\t' '$$1 == "kse_top.gds undated" {print $$3}' $(1))" --report $(2) \
  && python3 $(CLEAR_FLOW)/manifest.py check --manifest $(1) --report $(2) \
  --files spares.tsv=$(CLEAR_BASE)/spares.tsv spare_clusters.tsv=$(CLEAR_BASE)/spare_clusters.tsv

$(CLEAR_OUT)/base.stamp: $(addprefix $(CLEAR_BASE)/,6_final.def 6_final.v 6_final.gds 6_final.odb 6_final.spef \
  spares.tsv spare_clusters.tsv) $(CLEAR_MANIFEST) $(ECO_FLOW)/base_check.py $(CLEAR_FLOW)/manifest.py FORCE
	$(call content_stamp,base_check)

$(CLEAR_OUT)/reports/base.txt $(CLEAR_START_FILES) &: $(CLEAR_OUT)/base.stamp
	mkdir -p $(CLEAR_OUT)/reports $(CLEAR_START)
	$(call clear_base_check,$(CLEAR_MANIFEST),$(CLEAR_OUT)/reports/base.txt)
	cp $(addprefix $(CLEAR_BASE)/,6_final.def 6_final.v 6_final.odb 6_final.spef spares.tsv spare_clusters.tsv) $(CLEAR_START)/

# A manifest whose DEF row names another file must stop the start.
.PHONY: clear-base clear-base-fault
clear-base: $(CLEAR_OUT)/reports/base.txt

clear-base-fault: $(CLEAR_MANIFEST)
	mkdir -p $(CLEAR_OUT)/base_fault
	awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "kse_top.def" {$$3 = $$3 "0"} {print}' $< > $(CLEAR_OUT)/base_fault/manifest.tsv
	! cmp -s $< $(CLEAR_OUT)/base_fault/manifest.tsv
	if { $(call clear_base_check,$(CLEAR_OUT)/base_fault/manifest.tsv,$(CLEAR_OUT)/base_fault/base.txt); } \
	  > $(CLEAR_OUT)/base_fault/base.log; then echo "clear-base-fault: a wrong manifest passed"; exit 1; fi
	grep -F 'base-check: FAIL (kse_top.def)' $(CLEAR_OUT)/base_fault/base.log
	@echo "clear-base-fault: fails as it must"

# PATCH
# The plan finds the nets by function on the start's netlist, builds the clears from its
# decode with the spares nearest the register unit, weighing the start's slack at the pins
# that it touches, and simulates the patched cones. The edit then takes each used spare off
# its tie net and wires it as planned.
# The start's setup slack at SS, at the pins within the cluster's reach, weighs each change.
CLEAR_SLACK_BOX := 0 0 60 130
clear_slack_env = CLEAR_BASE_ODB=$(CLEAR_START)/6_final.odb CLEAR_BASE_SPEF=$(CLEAR_START)/6_final.spef \
  SDC_FILE=constraints/kse_top_1400.func.sdc CLEAR_SLACK_BOX="$(CLEAR_SLACK_BOX)" \
  CLEAR_PIN_SLACK=$(CLEAR_OUT)/reports/base.pin_slack.tsv

$(CLEAR_OUT)/pin_slack.stamp: $(CLEAR_START)/6_final.odb $(CLEAR_START)/6_final.spef constraints/kse_top_1400.func.sdc \
  $(CLEAR_FLOW)/pin_slack.tcl flow/lib/common.tcl flow/lib/scan_enable.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$(clear_slack_env) $(LIB_FILES) $(DONT_USE) $(call clear_pnr,$(CLEAR_FLOW)/pin_slack.tcl,))

$(CLEAR_OUT)/reports/base.pin_slack.tsv: $(CLEAR_OUT)/pin_slack.stamp
	mkdir -p $(CLEAR_OUT)/reports
	$(clear_slack_env) $(call clear_pnr,$(CLEAR_FLOW)/pin_slack.tcl,$(CLEAR_OUT)/pin_slack.log) > /dev/null

clear_plan = python3 $(CLEAR_FLOW)/plan.py --netlist $(CLEAR_START)/6_final.v --def $(CLEAR_START)/6_final.def \
  --spares $(CLEAR_START)/spares.tsv --clusters $(CLEAR_START)/spare_clusters.tsv --lefs $(CLEAR_LEF_FILES) \
  --libs $(CLEAR_CONE_LIBS) --slack $(CLEAR_OUT)/reports/base.pin_slack.tsv --plan $(CLEAR_OUT)/plan.tcl \
  --report $(CLEAR_OUT)/reports/plan.txt

$(CLEAR_OUT)/plan.stamp: $(addprefix $(CLEAR_START)/,6_final.v 6_final.def spares.tsv spare_clusters.tsv) \
  $(CLEAR_OUT)/reports/base.pin_slack.tsv $(GRADE_TILE_OUT)/kse_tile.lef $(addprefix $(CLEAR_FLOW)/,plan.py layout.py) \
  $(ECO_FLOW)/cones.py sim/scan_chains.py FORCE
	$(call content_stamp,$(clear_plan))

$(CLEAR_OUT)/plan.tcl $(CLEAR_OUT)/reports/plan.txt &: $(CLEAR_OUT)/plan.stamp
	mkdir -p $(CLEAR_OUT)/reports
	$(clear_plan) | tee $(CLEAR_OUT)/plan.log

clear_edit_env = RESULTS_DIR=$(CLEAR_OUT) REPORTS_DIR=$(CLEAR_OUT)/reports CLEAR_BASE_ODB=$(CLEAR_START)/6_final.odb \
  CLEAR_PLAN=$(CLEAR_OUT)/plan.tcl

$(CLEAR_OUT)/6_edit.stamp: $(CLEAR_START)/6_final.odb $(CLEAR_OUT)/plan.tcl $(CLEAR_FLOW)/edit.tcl flow/lib/common.tcl \
  flow/lib/scan_enable.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$(clear_edit_env) $(LIB_FILES) $(DONT_USE) $(call clear_pnr,$(CLEAR_FLOW)/edit.tcl,))

$(addprefix $(CLEAR_OUT)/,6_edit.odb 6_edit.def 6_edit.v 6_edit.held.tsv) &: $(CLEAR_OUT)/6_edit.stamp
	mkdir -p $(CLEAR_OUT)/reports
	$(clear_edit_env) $(call clear_pnr,$(CLEAR_FLOW)/edit.tcl,$(CLEAR_OUT)/6_edit.log) > /dev/null

# NETLIST AGAINST THE REFERENCE
# Every endpoint of the patched netlist, scan pins and spares aside, must have the function
# that it has in the reference synthesis. The start's netlist must fail the same check.
# $(call clear_compare,netlist,folder)
clear_compare = python3 $(CLEAR_FLOW)/compare.py --netlist $(1) --reference $(CLEAR_OUT)/1_synth.v \
  --lefs $(CLEAR_LEF_FILES) --libs $(CLEAR_CONE_LIBS) --work $(2) --report $(2)/compare.txt

$(CLEAR_OUT)/edit_compare/compare.txt $(CLEAR_OUT)/final_compare/compare.txt: $(CLEAR_OUT)/%_compare/compare.txt: \
  $(CLEAR_OUT)/6_%.v $(CLEAR_OUT)/1_synth.v $(CLEAR_FLOW)/compare.py $(ECO_FLOW)/cones.py
	mkdir -p $(@D)
	$(call clear_compare,$<,$(@D))

.PHONY: clear-edit clear-compare-fault
clear-edit: $(CLEAR_OUT)/6_edit.odb $(CLEAR_OUT)/edit_compare/compare.txt

clear-compare-fault: $(CLEAR_START)/6_final.v $(CLEAR_OUT)/1_synth.v
	mkdir -p $(CLEAR_OUT)/compare_fault
	if $(call clear_compare,$<,$(CLEAR_OUT)/compare_fault); then \
	  echo "clear-compare-fault: the start's netlist passed"; exit 1; fi
	@echo "clear-compare-fault: fails as it must"

# ROUTING IN M1 TO M4
# The changed nets lose their wires. A changed net with shapes on M5 or above keeps them: it
# loses only the wiring that served its moved pins, and a pin that it gains is routed as a
# branch to one of its own segments. A scratch session routes the rest with every other net
# held, and their new wiring goes into the edited DEF. The check then holds the result to
# the start: every other net byte for byte, and no shape on M5 to M9 or V4 to V8 changed.
CLEAR_ROUTE := $(CLEAR_OUT)/route
clear_route_env = REPORTS_DIR=$(CLEAR_OUT)/reports CLEAR_ROUTE_DEF=$(CLEAR_ROUTE)/6_route_in.def \
  CLEAR_ROUTED_NETS=$(CLEAR_ROUTE)/nets.txt CLEAR_BRANCHES=$(CLEAR_ROUTE)/branches.txt \
  CLEAR_ROUTED_DEF=$(CLEAR_ROUTE)/6_route_scratch.def
clear_wiring = python3 $(CLEAR_FLOW)/wiring.py $(1) --lefs $(CLEAR_LEF_FILES)

$(CLEAR_OUT)/6_route.stamp: $(CLEAR_START)/6_final.def $(CLEAR_OUT)/6_edit.def \
  $(addprefix $(CLEAR_FLOW)/,wiring.py layout.py route.tcl) flow/lib/common.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$(clear_route_env) $(LEF_FILES) $(call clear_pnr,$(CLEAR_FLOW)/route.tcl,))

$(CLEAR_OUT)/6_route.def $(CLEAR_OUT)/reports/6_route.wiring.txt &: $(CLEAR_OUT)/6_route.stamp
	mkdir -p $(CLEAR_ROUTE) $(CLEAR_OUT)/reports
	$(call clear_wiring,prepare) --base $(CLEAR_START)/6_final.def --edit $(CLEAR_OUT)/6_edit.def \
	  --out $(CLEAR_ROUTE)/6_route_in.def --kept $(CLEAR_ROUTE)/6_route_kept.def --routed-list $(CLEAR_ROUTE)/nets.txt \
	  --branches $(CLEAR_ROUTE)/branches.txt --report $(CLEAR_OUT)/reports/6_route.nets.txt
	$(clear_route_env) $(call clear_pnr,$(CLEAR_FLOW)/route.tcl,$(CLEAR_OUT)/6_route.log) > /dev/null
	$(call clear_wiring,merge) --edit $(CLEAR_ROUTE)/6_route_kept.def --routed $(CLEAR_ROUTE)/6_route_scratch.def \
	  --routed-list $(CLEAR_ROUTE)/nets.txt --branches $(CLEAR_ROUTE)/branches.txt --out $(CLEAR_OUT)/6_route.def
	$(call clear_wiring,check) --base $(CLEAR_START)/6_final.def --final $(CLEAR_OUT)/6_route.def \
	  --report $(CLEAR_OUT)/reports/6_route.wiring.txt

# A copy of the result with one held net moved by a track must fail the check.
.PHONY: clear-route clear-wiring-fault
clear-route: $(CLEAR_OUT)/6_route.def

clear-wiring-fault: $(CLEAR_OUT)/6_route.def
	mkdir -p $(CLEAR_OUT)/wiring_fault
	awk '!done && /^      NEW M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ {$$4 = $$4 + 48; $$0 = "      " $$0; done = 1} {print}' \
	  $< > $(CLEAR_OUT)/wiring_fault/6_route.def
	! cmp -s $< $(CLEAR_OUT)/wiring_fault/6_route.def
	if $(call clear_wiring,check) --base $(CLEAR_START)/6_final.def --final $(CLEAR_OUT)/wiring_fault/6_route.def \
	  --report $(CLEAR_OUT)/wiring_fault/wiring.txt > $(CLEAR_OUT)/wiring_fault/wiring.log; then \
	  echo "clear-wiring-fault: a moved wire on M5 passed"; exit 1; fi
	grep -E 'which the patch does not touch, has other wiring|changes a shape on M5' $(CLEAR_OUT)/wiring_fault/wiring.log
	@echo "clear-wiring-fault: fails as it must"

# FINAL VIEWS
# The database and netlist of the routed DEF, which stays the final DEF, with the held cells
# and nets of the edit, and the parasitics of the open extractor as the grade top's final
# stage writes them.
clear_final_env = RESULTS_DIR=$(CLEAR_OUT) REPORTS_DIR=$(CLEAR_OUT)/reports CLEAR_ROUTED_DEF=$(CLEAR_OUT)/6_route.def

$(CLEAR_OUT)/6_final.stamp: $(CLEAR_OUT)/6_route.def $(CLEAR_OUT)/6_edit.held.tsv $(CLEAR_FLOW)/final.tcl \
  flow/lib/common.tcl flow/lib/extract.tcl flow/lib/scan_enable.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$(clear_final_env) $(LIB_FILES) $(LEF_FILES) $(DONT_USE) $(call clear_pnr,$(CLEAR_FLOW)/final.tcl,))

$(addprefix $(CLEAR_OUT)/,6_final.odb 6_final.v 6_final.spef 6_final.def) &: $(CLEAR_OUT)/6_final.stamp
	mkdir -p $(CLEAR_OUT)/reports
	$(clear_final_env) $(call clear_pnr,$(CLEAR_FLOW)/final.tcl,$(CLEAR_OUT)/6_final.log) > /dev/null
	cp $(CLEAR_OUT)/6_route.def $(CLEAR_OUT)/6_final.def

# TIMING
# The grade's final timing sessions at 714 ps, on the start and on the patched layout:
# setup at SS and hold at FF in both modes, one session for each mode and corner.
CLEAR_TIMING_CORNERS := ss ff
clear_timing_tables = $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(CLEAR_TIMING_CORNERS),\
  $(call final_timing_table,$(1),$(mode),$(corner))))
$(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(CLEAR_TIMING_CORNERS),\
  $(eval $(call final_timing,kse_top_1400,$(CLEAR_START),$(CLEAR_START)/6_final.spef,$(mode),$(corner)))\
  $(eval $(call final_timing,kse_top_1400,$(CLEAR_OUT),$(CLEAR_OUT)/6_final.spef,$(mode),$(corner)))))
$(call clear_timing_tables,$(CLEAR_START)) $(call clear_timing_tables,$(CLEAR_OUT)): $(GRADE_TILE_VIEWS)

$(CLEAR_OUT)/reports/6_final.timing.txt: $(call clear_timing_tables,$(CLEAR_START)) $(call clear_timing_tables,$(CLEAR_OUT)) \
  $(CLEAR_FLOW)/slack.py
	python3 $(CLEAR_FLOW)/slack.py --before $(CLEAR_START)/reports --after $(CLEAR_OUT)/reports --out $@

.PHONY: clear-final clear-timing
clear-final: $(CLEAR_OUT)/6_final.odb $(CLEAR_OUT)/final_compare/compare.txt
	$(MAKE) --no-print-directory -j $(CLEAR_TIMING_JOBS) clear-timing

clear-timing: $(CLEAR_OUT)/reports/6_final.timing.txt

# GDS
# The grade top's merge: the kit's cells, then the grade tile's own layout in place of its
# empty cell.
CLEAR_TILE_GDS := $(GRADE_TILE_OUT)/6_final.gds
CLEAR_GDS_SETTINGS = $(call gds_merge,kse_top,$(CLEAR_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(CLEAR_LEF_FILES),$(TOP_CELL_GDS),$(CLEAR_OUT)/6_final_cells.gds)

$(CLEAR_OUT)/6_final.gds.stamp: $(CLEAR_OUT)/6_final.def $(GDS_MERGE_SCRIPT) $(TOP_FLOW)/tile_gds.py $(CLEAR_TILE_GDS) FORCE
	$(call content_stamp,$(CLEAR_GDS_SETTINGS) $(CLEAR_TILE_GDS))

$(CLEAR_OUT)/6_final.gds: $(CLEAR_OUT)/6_final.gds.stamp
	{ $(CLEAR_GDS_SETTINGS) || test -s $(CLEAR_OUT)/6_final_cells.gds; } 2>&1 | tee $(CLEAR_OUT)/gds.log
	klayout -zz -r $(TOP_FLOW)/tile_gds.py -rd in_file=$(CLEAR_OUT)/6_final_cells.gds \
	  -rd def_file=$(CLEAR_OUT)/6_final.def -rd tile_file=$(CLEAR_TILE_GDS) -rd out_file=$@ 2>&1 | tee -a $(CLEAR_OUT)/gds.log

# MASKS OF THE GDS
# The start's GDS against the final one: the top cell's wires layer by layer, each via and
# cell by its place, and the merged metal around each via that changed. Only M1 to M4 and
# V1 to V3 may differ. A start of another layout (the 1.2 GHz top's) must fail.
# $(call clear_masks,start,report)
clear_masks = klayout -zz -r $(CLEAR_FLOW)/gds_masks.py -rd start_file=$(1) -rd final_file=$(CLEAR_OUT)/6_final.gds \
  -rd report_file=$(2)

$(CLEAR_OUT)/reports/6_final.masks.txt: $(CLEAR_OUT)/6_final.gds $(CLEAR_BASE)/6_final.gds $(CLEAR_FLOW)/gds_masks.py
	mkdir -p $(@D)
	$(call clear_masks,$(CLEAR_BASE)/6_final.gds,$@.new) && mv $@.new $@

.PHONY: clear-gds clear-masks-fault
clear-gds: $(CLEAR_OUT)/6_final.gds $(CLEAR_OUT)/reports/6_final.masks.txt

clear-masks-fault: $(CLEAR_OUT)/6_final.gds $(TOP_OUT)/6_final.gds
	mkdir -p $(CLEAR_OUT)/masks_fault
	if $(call clear_masks,$(TOP_OUT)/6_final.gds,$(CLEAR_OUT)/masks_fault/masks.txt) \
	  > $(CLEAR_OUT)/masks_fault/masks.log; then echo "clear-masks-fault: another layout's GDS passed"; exit 1; fi
	grep -F 'gds_masks: FAIL' $(CLEAR_OUT)/masks_fault/masks.log
	@echo "clear-masks-fault: fails as it must"
