# HAND-OFF
# HANDOFF_OUT holds the views and their manifest alone, so logs, stamps and the model
# checks go to HANDOFF_WORK.
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_TILE ?= $(TILE_OUT)
HANDOFF_TOP ?= $(TOP_OUT)
# The make targets that the manifest names for each file. A hand-off from an ECO's folder in
# HANDOFF_TOP names the ECO's targets, and a grade names its own for every file.
HANDOFF_TARGET ?= handoff
HANDOFF_TILE_TARGET ?= final-tile
HANDOFF_TILE_GDS_TARGET ?= gds-tile
HANDOFF_TILE_VIEWS_TARGET ?= views-tile
HANDOFF_TOP_TARGET ?= final-top
HANDOFF_TOP_GDS_TARGET ?= gds-top
# The committed constraints of each level, as PREFIX.MODE.sdc
HANDOFF_CONSTRAINTS_kse_tile ?= constraints/kse_tile
HANDOFF_CONSTRAINTS_kse_top ?= constraints/kse_top
# $(call handoff_project_sdc,level,mode)
handoff_project_sdc = $(HANDOFF_CONSTRAINTS_$(1)).$(2).sdc
HANDOFF_THREADS := 3
HANDOFF_PYTHON ?= python3

# Entries of the manifest: name|make target|source, without spaces
HANDOFF_ENTRIES :=

# $(call handoff_copy,name,source,make target)
define handoff_copy
HANDOFF_ENTRIES += $(1)|$(3)|$(2)

$(HANDOFF_WORK)/stamps/$(1).stamp: $(2) FORCE
	$$(call content_stamp,$(2))

$(HANDOFF_OUT)/$(1): $(HANDOFF_WORK)/stamps/$(1).stamp
	mkdir -p $$(@D)
	cp $(2) $$@
endef

# LAYOUTS, NETLISTS AND PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF of a level holds the same
# extraction. The top writes one file, which is handed off under the name of each corner
# that the top is timed at.
$(eval $(call handoff_copy,kse_tile.odb,$(HANDOFF_TILE)/6_final.odb,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile.def,$(HANDOFF_TILE)/6_final.def,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile.v,$(HANDOFF_TILE)/6_final.v,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile_ss.spef,$(HANDOFF_TILE)/6_final_slow.spef,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile_tt.spef,$(HANDOFF_TILE)/6_final_typ.spef,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile_ff.spef,$(HANDOFF_TILE)/6_final_fast.spef,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_copy,kse_tile.gds,$(HANDOFF_TILE)/6_final.gds,$(HANDOFF_TILE_GDS_TARGET)))
$(eval $(call handoff_copy,kse_top.odb,$(HANDOFF_TOP)/6_final.odb,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_copy,kse_top.def,$(HANDOFF_TOP)/6_final.def,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_copy,kse_top.v,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_copy,kse_top_ss.spef,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_copy,kse_top_ff.spef,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_copy,kse_top.gds,$(HANDOFF_TOP)/6_final.gds,$(HANDOFF_TOP_GDS_TARGET)))

# TILE VIEWS
$(eval $(call handoff_copy,kse_tile.lef,$(HANDOFF_TILE)/kse_tile.lef,$(HANDOFF_TILE_VIEWS_TARGET)))
$(foreach corner,ss tt ff,\
  $(eval $(call handoff_copy,kse_tile_$(corner).lib,$(HANDOFF_TILE)/kse_tile_$(corner).lib,$(HANDOFF_TILE_VIEWS_TARGET))))

# TOP VIEWS
# Written like the tile's, from each mode's constraints without the boundary driver, over
# the tile's views as handed off. The shift models differ from the functional ones, since
# test_mode clocks the AXI front end from clk, so both modes are handed off at SS and FF.
# $(call handoff_views_sdc,level,mode)
define handoff_views_sdc
$(HANDOFF_WORK)/$(1).$(2).views.sdc: $(call handoff_project_sdc,$(1),$(2))
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
endef
$(foreach level,kse_tile kse_top,$(foreach mode,func shift,$(eval $(call handoff_views_sdc,$(level),$(mode)))))

HANDOFF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)
HANDOFF_VIEW_HOOKS := $(TOOLS_DIR)/view_hooks.tcl
# $(call handoff_top_libs,kit corner,tile corner)
handoff_top_libs = $(strip $(call tile_corner_libs,$(1)) $(HANDOFF_SRAM_LIBS) $(HANDOFF_OUT)/kse_tile_$(2).lib)

# $(call handoff_top_view,name,mode,kit corner,tile corner,abstract)
define handoff_top_view
HANDOFF_ENTRIES += $(1).lib|$(HANDOFF_TARGET)|$(TOP_FLOW)/views.tcl:$(2):$(4)
$(if $(5),HANDOFF_ENTRIES += $(notdir $(5))|$(HANDOFF_TARGET)|$(TOP_FLOW)/views.tcl:$(2):$(4))

$(HANDOFF_WORK)/$(1).stamp: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_WORK)/kse_top.$(2).views.sdc \
  $(call handoff_top_libs,$(3),$(4)) flow/lib/common.tcl $(LAYOUT_HOOKS) $(TOP_FLOW)/views.tcl $(HANDOFF_VIEW_HOOKS) flow/lib/scan_enable.tcl FORCE
	$$(call content_stamp,$(1) $(2) $(5) $(PNR_TOOL) $(DONT_USE))

$(HANDOFF_OUT)/$(1).lib $(5) &: $(HANDOFF_WORK)/$(1).stamp
	mkdir -p $(HANDOFF_OUT)
	CORNERS= LIB_FILES="$(call handoff_top_libs,$(3),$(4))" VIEW_INPUT=$(HANDOFF_TOP)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP)/6_final.spef VIEW_SDC=$(HANDOFF_WORK)/kse_top.$(2).views.sdc \
	  VIEW_LIB=$(HANDOFF_OUT)/$(1).lib VIEW_LIBRARY=$(1) VIEW_LEF=$(5) VIEW_HOOKS=$(HANDOFF_VIEW_HOOKS) \
	  $$(call pnr_threads,$(TOP_FLOW)/views.tcl,$(HANDOFF_WORK)/$(1).log,$(HANDOFF_THREADS)) > /dev/null
endef
$(eval $(call handoff_top_view,kse_top_ss,func,SS,ss,$(HANDOFF_OUT)/kse_top.lef))
$(eval $(call handoff_top_view,kse_top_ff,func,FF,ff,))
$(eval $(call handoff_top_view,kse_top_shift_ss,shift,SS,ss,))
$(eval $(call handoff_top_view,kse_top_shift_ff,shift,FF,ff,))

# CONSTRAINTS
# Each mode's SDC with its port budgets resolved on the handed-off layout, so that the
# receiver reads it without the budget helper. The helper names the register nearest the
# mean clock arrival at the corners that a session has loaded, and sign-off times one
# corner a session, so each corner is resolved alone and has a file of its own. The top
# writes one SPEF, which serves TT as well.
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc
# Threads of each session; the three corners run side by side.
HANDOFF_SDC_THREADS := 2
HANDOFF_SDC_LEFS_kse_tile = $(LEF_FILES)
HANDOFF_SDC_LEFS_kse_top = $(LEF_FILES) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef) \
  $(HANDOFF_OUT)/kse_tile.lef
lower_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
# $(call handoff_sdc_spef,level,corner)
handoff_sdc_spef = $(HANDOFF_OUT)/$(1)_$(call lower_corner,$(if $(filter kse_top,$(1)),$(subst TT,SS,$(2)),$(2))).spef
# $(call handoff_sdc_libs,level,corner)
handoff_sdc_libs = $(if $(filter kse_top,$(1)),$(call handoff_top_libs,$(2),$(call lower_corner,$(2))),\
  $(call tile_corner_libs,$(2)))
# $(call handoff_sdc_corners,level,corners): the options of each corner
handoff_sdc_corners = $(foreach corner,$(2),--corner $(corner) $(call handoff_sdc_spef,$(1),$(corner)) \
  $(call handoff_sdc_libs,$(1),$(corner)))
# $(call handoff_sdc_inputs,level,corners)
handoff_sdc_inputs = $(HANDOFF_OUT)/$(1).v $(HANDOFF_SDC_LEFS_$(1)) \
  $(foreach corner,$(2),$(call handoff_sdc_spef,$(1),$(corner)) $(call handoff_sdc_libs,$(1),$(corner)))

# $(call handoff_sdc,level,mode)
define handoff_sdc
HANDOFF_ENTRIES += $(foreach corner,$(HANDOFF_SDC_CORNERS),$(1).$(2).$(corner).sdc|$(HANDOFF_TARGET)|scripts/resolve_sdc.py:$(2):$(corner))

$(HANDOFF_SDC_WORK)/$(1).$(2).stamp: $(call handoff_project_sdc,$(1),$(2)) $(call handoff_sdc_inputs,$(1),$(HANDOFF_SDC_CORNERS)) \
  $(HANDOFF_SDC_HELPER) scripts/resolve_sdc.py scripts/resolve_sdc.tcl scripts/handoff_sdc.py scripts/handoff_design.tcl \
  flow/lib/scan_enable.tcl FORCE
	$$(call content_stamp,$(1) $(2) $(HANDOFF_SDC_CORNERS))

$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_OUT)/$(1).$(2).$(corner).sdc) &: $(HANDOFF_SDC_WORK)/$(1).$(2).stamp
	mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_PYTHON) scripts/resolve_sdc.py --level $(1) --mode $(2) --sdc $(call handoff_project_sdc,$(1),$(2)) \
	  --helper $(HANDOFF_SDC_HELPER) --netlist $(HANDOFF_OUT)/$(1).v --lefs $(HANDOFF_SDC_LEFS_$(1)) \
	  $(call handoff_sdc_corners,$(1),$(HANDOFF_SDC_CORNERS)) --threads $(HANDOFF_SDC_THREADS) \
	  --out $(HANDOFF_OUT) --work $(HANDOFF_SDC_WORK) | tee $(HANDOFF_SDC_WORK)/$(1).$(2).txt
endef
$(foreach level,kse_tile kse_top,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# TILE IN SHIFT MODE
# The tile's own view script writes its shift models here too, and they are compared
# with the functional ones table by table. They have been equal, because scan_en reaches
# no arc of the tile's model, so the functional models serve both modes. Where a table
# differs, the hand-off stops, and the tile's shift models must be handed off as well.
HANDOFF_SHIFT := $(HANDOFF_WORK)/tile_shift
HANDOFF_MODEL_MATCH_PS := 0.5

# $(call handoff_tile_shift,corner,suffix,lib files)
define handoff_tile_shift
$(HANDOFF_SHIFT)/kse_tile_$(2).stamp: $(HANDOFF_TILE)/6_final.odb $(HANDOFF_TILE)/6_final_$(1).spef \
  $(HANDOFF_WORK)/kse_tile.shift.views.sdc $(TILE_COMMON) $(TILE_FLOW)/views.tcl FORCE
	$$(call content_stamp,$(3) $(PNR_TOOL))

$(HANDOFF_SHIFT)/kse_tile_$(2).lib: $(HANDOFF_SHIFT)/kse_tile_$(2).stamp
	mkdir -p $$(@D)/reports
	ln -sf $$(abspath $(HANDOFF_TILE)/6_final.odb) $$(@D)/6_final.odb
	ln -sf $$(abspath $(HANDOFF_TILE)/6_final_$(1).spef) $$(@D)/6_final_$(1).spef
	RESULTS_DIR=$$(@D) REPORTS_DIR=$$(@D)/reports SDC_FILE=$(HANDOFF_WORK)/kse_tile.shift.views.sdc \
	  CORNERS= LIB_FILES="$(3)" VIEW_CORNER=$(1) \
	  $$(call pnr_threads,$(TILE_FLOW)/views.tcl,$$(@D)/views_$(1).log,$(HANDOFF_THREADS)) > /dev/null

$(HANDOFF_SHIFT)/kse_tile_$(2).txt: $(HANDOFF_OUT)/kse_tile_$(2).lib $(HANDOFF_SHIFT)/kse_tile_$(2).lib \
  scripts/compare_models.py
	$(HANDOFF_PYTHON) scripts/compare_models.py --tolerance $(HANDOFF_MODEL_MATCH_PS) $$(word 1,$$^) $$(word 2,$$^) \
	  | tee $$@.new
	mv $$@.new $$@
endef
$(eval $(call handoff_tile_shift,slow,ss,$(TILE_SLOW_LIB_FILES)))
$(eval $(call handoff_tile_shift,fast,ff,$(TILE_FAST_LIB_FILES)))

# MANIFEST
HANDOFF_FILES = $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_OUT)/$(firstword $(subst |, ,$(entry))))
# The head of the manifest names the target that wrote it, where that is not make handoff.
HANDOFF_MANIFEST_TARGET = $(if $(filter-out handoff,$(HANDOFF_TARGET)), --target $(HANDOFF_TARGET))

$(HANDOFF_OUT)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_SHIFT)/kse_tile_ss.txt $(HANDOFF_SHIFT)/kse_tile_ff.txt \
  scripts/manifest.py FORCE
	printf '%s\n' $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)') | tr '|' '\t' > $(HANDOFF_WORK)/expected.tsv
	$(HANDOFF_PYTHON) scripts/manifest.py --folder $(HANDOFF_OUT) --expected $(HANDOFF_WORK)/expected.tsv --out $@$(HANDOFF_MANIFEST_TARGET)

.PHONY: handoff
handoff: $(HANDOFF_OUT)/MANIFEST.tsv

# CLEAN CHECKOUT
# Every target of a release writes into build/ alone, so the checkout must end the release
# as clean as it began. New files count, ignored ones do not.
.PHONY: check-checkout
check-checkout:
	@changed=$$(git status --porcelain --untracked-files=all); \
	if [ -n "$$changed" ]; then echo "$$changed"; echo "check-checkout: FAIL (local changes)"; exit 1; fi
	@echo "check-checkout: PASS (commit $$(git rev-parse --short HEAD), clean)"

# MODEL CHECKS
# Each model against the flat timing of its own layout, as handed off. The tolerance is a
# fifth of the setup uncertainty and half of the tile's hold margin of 10 ps.
CHECK_MODEL_OUT := $(HANDOFF_WORK)/check_model
CHECK_MODEL_TOLERANCE_PS := 5
# Threads of the flat session, beside which the model session runs on one.
CHECK_MODEL_THREADS ?= 2

# $(call check_model,level,label,model,constraints,kit corner,parasitics corner,out)
check_model = $(HANDOFF_PYTHON) scripts/check_model.py --level $(1) --label "$(2)" --model $(3) --sdc $(4) \
  --netlist $(HANDOFF_OUT)/$(1).v --spef $(HANDOFF_OUT)/$(1)_$(6).spef \
  $(if $(filter kse_top,$(1)),--tile-netlist $(HANDOFF_OUT)/kse_tile.v --tile-spef $(HANDOFF_OUT)/kse_tile_$(6).spef) \
  --libs $(call tile_corner_libs,$(5)) $(if $(filter kse_top,$(1)),$(HANDOFF_SRAM_LIBS)) \
  --tolerance $(CHECK_MODEL_TOLERANCE_PS) --threads $(CHECK_MODEL_THREADS) --out $(7)

# $(call check_model_case,target,level,model,mode,kit corner,parasitics corner,constraints)
define check_model_case
.PHONY: $(1)
$(1): $(HANDOFF_OUT)/$(3).lib $(7) $(HANDOFF_OUT)/$(2).v $(HANDOFF_OUT)/$(2)_$(6).spef \
  $(if $(filter kse_top,$(2)),$(HANDOFF_OUT)/kse_tile.v $(HANDOFF_OUT)/kse_tile_$(6).spef)
	@mkdir -p $(CHECK_MODEL_OUT)
	@$$(call check_model,$(2),$(6) $(4),$(HANDOFF_OUT)/$(3).lib,$(7),$(5),$(6),$(CHECK_MODEL_OUT)/$(3)) \
	  | tee $(CHECK_MODEL_OUT)/$(3).txt
endef
$(eval $(call check_model_case,check-model-tile-ss,kse_tile,kse_tile_ss,func,SS,ss,$(HANDOFF_TILE)/views.sdc))
$(eval $(call check_model_case,check-model-tile-ff,kse_tile,kse_tile_ff,func,FF,ff,$(HANDOFF_TILE)/views.sdc))
$(eval $(call check_model_case,check-model-tile-tt,kse_tile,kse_tile_tt,func,TT,tt,$(HANDOFF_TILE)/views.sdc))
$(eval $(call check_model_case,check-model-top-ss,kse_top,kse_top_ss,func,SS,ss,$(HANDOFF_WORK)/kse_top.func.views.sdc))
$(eval $(call check_model_case,check-model-top-ff,kse_top,kse_top_ff,func,FF,ff,$(HANDOFF_WORK)/kse_top.func.views.sdc))
$(eval $(call check_model_case,check-model-top-shift-ss,kse_top,kse_top_shift_ss,shift,SS,ss,$(HANDOFF_WORK)/kse_top.shift.views.sdc))
$(eval $(call check_model_case,check-model-top-shift-ff,kse_top,kse_top_shift_ff,shift,FF,ff,$(HANDOFF_WORK)/kse_top.shift.views.sdc))

.PHONY: check-model
check-model: check-model-tile-ss check-model-tile-tt check-model-tile-ff check-model-top-ss check-model-top-ff \
  check-model-top-shift-ss check-model-top-shift-ff

# PLANTED FAULT
# The tile's SS model with the setup arc of bcast_valid moved by 20 ps: the check must
# fail on that port alone.
CHECK_MODEL_FAULT := bcast_valid setup_rising 20

.PHONY: check-model-fault
check-model-fault: $(HANDOFF_OUT)/kse_tile_ss.lib $(HANDOFF_TILE)/views.sdc $(HANDOFF_OUT)/kse_tile.v \
  $(HANDOFF_OUT)/kse_tile_ss.spef
	@mkdir -p $(CHECK_MODEL_OUT)
	@if $(call check_model,kse_tile,ss func,$<,$(HANDOFF_TILE)/views.sdc,SS,ss,$(CHECK_MODEL_OUT)/fault) \
	  --shift-arc $(CHECK_MODEL_FAULT) > $(CHECK_MODEL_OUT)/fault.txt; then \
	  cat $(CHECK_MODEL_OUT)/fault.txt; echo "check-model-fault: the check PASSED the moved arc"; exit 1; fi
	@grep -E '^ +MISS $(firstword $(CHECK_MODEL_FAULT)) (rise|fall):' $(CHECK_MODEL_OUT)/fault.txt \
	  || { cat $(CHECK_MODEL_OUT)/fault.txt; echo "check-model-fault: failed, but not on the moved arc"; exit 1; }
	@grep -Fx 'check-model: FAIL (1 misses)' $(CHECK_MODEL_OUT)/fault.txt \
	  || { cat $(CHECK_MODEL_OUT)/fault.txt; echo "check-model-fault: failed on more than the moved arc"; exit 1; }
	@echo "check-model-fault: fails as it must"

# CONSTRAINTS CHECK
# Every handed-off SDC against the project's SDC on the handed-off layout, port by port, at
# each corner. The hand-off session is refused every file outside the hand-off folder. Both
# sessions run in the same timer, so a correct SDC gives the same slacks to rounding, and
# the tolerance is set at that.
CHECK_SDC_OUT := $(HANDOFF_WORK)/check_sdc
CHECK_SDC_TOLERANCE_PS := 0.01
# Threads of each session; the two sessions of every corner run side by side, unless
# CHECK_SDC_SESSIONS caps the sessions that run at once.
CHECK_SDC_THREADS := 1
CHECK_SDC_SESSIONS ?=

# $(call check_handoff_sdc,level,mode,corners,out,options)
check_handoff_sdc = $(HANDOFF_PYTHON) scripts/check_handoff_sdc.py --level $(1) --mode $(2) \
  --project-sdc $(call handoff_project_sdc,$(1),$(2)) --handoff $(HANDOFF_OUT) --netlist $(HANDOFF_OUT)/$(1).v \
  --lefs $(HANDOFF_SDC_LEFS_$(1)) $(call handoff_sdc_corners,$(1),$(3)) --tolerance $(CHECK_SDC_TOLERANCE_PS) \
  --threads $(CHECK_SDC_THREADS)$(if $(CHECK_SDC_SESSIONS), --sessions $(CHECK_SDC_SESSIONS)) --out $(4) $(5)

# $(call check_handoff_sdc_case,target,level,mode)
define check_handoff_sdc_case
.PHONY: $(1)
$(1): $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_OUT)/$(2).$(3).$(corner).sdc) $(call handoff_project_sdc,$(2),$(3)) \
  $(call handoff_sdc_inputs,$(2),$(HANDOFF_SDC_CORNERS))
	@mkdir -p $(CHECK_SDC_OUT)
	@$$(call check_handoff_sdc,$(2),$(3),$(HANDOFF_SDC_CORNERS),$(CHECK_SDC_OUT)/$(2).$(3)) \
	  | tee $(CHECK_SDC_OUT)/$(2).$(3).txt
endef
$(eval $(call check_handoff_sdc_case,check-handoff-sdc-tile-func,kse_tile,func))
$(eval $(call check_handoff_sdc_case,check-handoff-sdc-tile-shift,kse_tile,shift))
$(eval $(call check_handoff_sdc_case,check-handoff-sdc-top-func,kse_top,func))
$(eval $(call check_handoff_sdc_case,check-handoff-sdc-top-shift,kse_top,shift))

.PHONY: check-handoff-sdc
check-handoff-sdc: check-handoff-sdc-tile-func check-handoff-sdc-tile-shift check-handoff-sdc-top-func \
  check-handoff-sdc-top-shift

# PLANTED FAULT
# A copy of the tile's functional SS constraints with the setup budget of the chain inputs
# moved by 1 ps: the check must fail on those ports' setup alone.
CHECK_SDC_FAULT_PORTS := scan_in
CHECK_SDC_FAULT := '$(CHECK_SDC_FAULT_PORTS)*' max 1

.PHONY: check-handoff-sdc-fault
check-handoff-sdc-fault: $(HANDOFF_OUT)/kse_tile.func.SS.sdc $(call handoff_project_sdc,kse_tile,func) \
  $(call handoff_sdc_inputs,kse_tile,SS)
	@mkdir -p $(CHECK_SDC_OUT)
	@if $(call check_handoff_sdc,kse_tile,func,SS,$(CHECK_SDC_OUT)/fault,--move-delay $(CHECK_SDC_FAULT)) \
	  > $(CHECK_SDC_OUT)/fault.txt; then \
	  cat $(CHECK_SDC_OUT)/fault.txt; echo "check-handoff-sdc-fault: the check PASSED the moved budget"; exit 1; fi
	@grep -E '^    MISS $(CHECK_SDC_FAULT_PORTS)\[[0-9]+\] (rise|fall): .*\(-(0\.999[0-9]|1\.000[0-9])\)$$' \
	  $(CHECK_SDC_OUT)/fault.txt \
	  || { cat $(CHECK_SDC_OUT)/fault.txt; echo "check-handoff-sdc-fault: failed, but not on the moved budget"; exit 1; }
	@! grep -E '^    MISS ' $(CHECK_SDC_OUT)/fault.txt | grep -v ' $(CHECK_SDC_FAULT_PORTS)\[' \
	  || { cat $(CHECK_SDC_OUT)/fault.txt; echo "check-handoff-sdc-fault: failed on other ports too"; exit 1; }
	@grep -Fx 'check-handoff-sdc: FAIL (1 misses)' $(CHECK_SDC_OUT)/fault.txt \
	  || { cat $(CHECK_SDC_OUT)/fault.txt; echo "check-handoff-sdc-fault: failed on more than the moved budget"; exit 1; }
	@echo "check-handoff-sdc-fault: fails as it must"

# The hand-off with its model and constraint checks and their planted faults.
.PHONY: handoff-checked
handoff-checked:
	$(MAKE) handoff
	$(MAKE) check-model
	$(MAKE) check-model-fault
	$(MAKE) check-handoff-sdc
	$(MAKE) check-handoff-sdc-fault
