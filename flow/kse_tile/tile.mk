TILE_OUT := build/kse_tile
TILE_FLOW := flow/kse_tile
TILE_LANES ?= 2
TILE_RTL_DIR ?= rtl
TILE_RTL := $(addprefix $(TILE_RTL_DIR)/,kse_clock_gate.v kse_phase.v kse_sincos.v kse_lane.v kse_tile.v)
TILE_SDC := constraints/kse_tile.func.sdc

# CORNERS
# The tile keeps its own libraries, also where it is built for a level that reads more
# (target-specific variables of a parent are handed down to its prerequisites).
# The RVT buffers serve the boundary driver alone.
tile_corner_libs = $(call asap7_libs,LVT SLVT,$(1)) $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
TILE_SLOW_LIB_FILES := $(strip $(call tile_corner_libs,SS))
TILE_TYP_LIB_FILES := $(strip $(call tile_corner_libs,TT))
TILE_FAST_LIB_FILES := $(strip $(call tile_corner_libs,FF))
TILE_LEF_FILES := $(LEF_FILES)
TILE_DONT_USE := $(DONT_USE)

$(TILE_OUT)/%: LIB_FILES := $(TILE_SLOW_LIB_FILES)
$(TILE_OUT)/%: LEF_FILES := $(TILE_LEF_FILES)
$(TILE_OUT)/%: DONT_USE := $(TILE_DONT_USE)

# Environment of the layout steps, which their stamps hold too. Layout times setup at SS
# and hold at FF in one session; each view has a session and a corner of its own.
tile_layout_env = RESULTS_DIR=$(TILE_OUT) REPORTS_DIR=$(TILE_OUT)/reports \
  NETLIST=$(TILE_OUT)/1_synth.v SDC_FILE=$(TILE_SDC) \
  CORNERS="slow fast" SLOW_LIB_FILES="$(TILE_SLOW_LIB_FILES)" FAST_LIB_FILES="$(TILE_FAST_LIB_FILES)"
tile_layout_settings = $(tile_layout_env) $(TILE_SLOW_LIB_FILES) $(TILE_FAST_LIB_FILES) \
  $(TILE_LEF_FILES) $(TILE_DONT_USE)
# A grade's settings file (TILE_SETTINGS), read at the end of setup.tcl, counts as an input
# of every stage.
TILE_SETTINGS ?=
TILE_COMMON := flow/lib/common.tcl flow/lib/scan_enable.tcl flow/lib/extract.tcl $(LAYOUT_HOOKS) $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/checks.tcl \
  $(TILE_SETTINGS)

# $(call tile_stage,stage,script,inputs,outputs); tile_env_STAGE adds settings of one stage.
# A stage is redone when the content of its inputs, scripts or settings changes. The thread
# count is no setting of the result, so the stamp leaves it out.
define tile_stage
$(TILE_OUT)/$(1).stamp: $(3) $(TILE_SDC) $(TILE_COMMON) $(TILE_FLOW)/$(2) FORCE
	$$(call content_stamp,$$(tile_layout_settings) $$(tile_env_$(1)) $(PNR_TOOL) $(TILE_FLOW)/$(2))

$(4) &: $(TILE_OUT)/$(1).stamp
	mkdir -p $(TILE_OUT)/reports
	$$(tile_layout_env) $$(tile_env_$(1)) $$(call pnr,$(TILE_FLOW)/$(2),$(TILE_OUT)/$(1).log) > /dev/null
endef

# SYNTHESIS
# The lanes stay modules while they are built, so the floorplan can find each lane's cells.
TILE_KEEP := kse_lane
# $(call tile_synth,lanes,folder)
tile_synth = $(call synthesize,kse_tile,$(TILE_RTL),,$(TILE_KEEP),$(TILE_SDC),LANES=$(1),$(2)/1_synth.v,$(2)/1_synth_stages,$(2)/reports)

$(TILE_OUT)/1_synth.stamp: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(subst -threads $(SYNTH_THREADS),,$(call tile_synth,$(TILE_LANES),$(TILE_OUT))))

$(TILE_OUT)/1_synth.v: $(TILE_OUT)/1_synth.stamp
	mkdir -p $(TILE_OUT)/reports
	$(call tile_synth,$(TILE_LANES),$(TILE_OUT)) 2>&1 | tee $(TILE_OUT)/1_synth.log

$(TILE_OUT)/lanes1/1_synth.stamp: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(subst -threads $(SYNTH_THREADS),,$(call tile_synth,1,$(TILE_OUT)/lanes1)))

$(TILE_OUT)/lanes1/1_synth.v: $(TILE_OUT)/lanes1/1_synth.stamp
	mkdir -p $(TILE_OUT)/lanes1/reports
	$(call tile_synth,1,$(TILE_OUT)/lanes1) 2>&1 | tee $(TILE_OUT)/lanes1/1_synth.log

.PHONY: synth-tile synth-tile-lanes1
synth-tile: $(TILE_OUT)/1_synth.v
synth-tile-lanes1: $(TILE_OUT)/lanes1/1_synth.v

# FLOORPLAN, GLOBAL PLACEMENT, PLACEMENT
$(eval $(call tile_stage,2_floorplan,floorplan.tcl,$(TILE_OUT)/1_synth.v \
  $(addprefix $(TILE_FLOW)/,pdn.tcl scan.tcl slices.tcl),\
  $(addprefix $(TILE_OUT)/,2_floorplan.odb 2_floorplan.def slices.tsv)))
$(eval $(call tile_stage,3_gpl,gpl.tcl,$(TILE_OUT)/2_floorplan.odb $(TILE_FLOW)/scan.tcl $(TILE_FLOW)/spares.tcl \
  flow/lib/spares.tcl,$(addprefix $(TILE_OUT)/,3_gpl.odb 3_gpl.def 3_gpl.v)))
$(eval $(call tile_stage,3_place,place.tcl,$(TILE_OUT)/3_gpl.odb $(TILE_OUT)/slices.tsv,\
  $(addprefix $(TILE_OUT)/,3_place.odb 3_place.def 3_place.v)))

.PHONY: floorplan-tile gpl-tile place-tile
floorplan-tile: $(TILE_OUT)/2_floorplan.odb
gpl-tile: $(TILE_OUT)/3_gpl.def
place-tile: $(TILE_OUT)/3_place.odb

# CLOCK TREE, ROUTING, FILL, ECO
$(eval $(call tile_stage,4_cts,clock.tcl,$(TILE_OUT)/3_place.odb $(TILE_OUT)/slices.tsv $(TILE_FLOW)/scan.tcl,\
  $(addprefix $(TILE_OUT)/,4_cts.odb 4_cts.def)))
$(eval $(call tile_stage,5_route,route.tcl,$(TILE_OUT)/4_cts.odb $(TILE_OUT)/slices.tsv,\
  $(addprefix $(TILE_OUT)/,5_route.odb 5_route.def)))
$(eval $(call tile_stage,6_fill,fill.tcl,$(TILE_OUT)/5_route.odb,\
  $(addprefix $(TILE_OUT)/,6_fill.odb 6_fill.def)))
# The ECO's targets, in ps, which a round of the ECO brings setup and hold up to.
TILE_ECO_SETUP_TARGET ?= 0
TILE_ECO_HOLD_TARGET ?= 0
tile_env_6_final = ECO_SETUP_TARGET=$(TILE_ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(TILE_ECO_HOLD_TARGET)
$(eval $(call tile_stage,6_final,eco.tcl,$(TILE_OUT)/6_fill.odb $(TILE_OUT)/slices.tsv,\
  $(addprefix $(TILE_OUT)/,6_final.odb 6_final.def 6_final.v 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef)))

.PHONY: cts-tile route-tile fill-tile final-tile
cts-tile: $(TILE_OUT)/4_cts.odb
route-tile: $(TILE_OUT)/5_route.odb
fill-tile: $(TILE_OUT)/6_fill.odb
final-tile: $(TILE_OUT)/6_final.odb

# GDS
# The layout's DEF and the kit's cell layouts, merged into one file by KLayout.
GDS_MERGE_SCRIPT := flow/lib/gds_merge.py
# $(call gds_merge,top,def,technology,lef files,cell layouts,output)
gds_merge = klayout -zz -r $(GDS_MERGE_SCRIPT) -rd top_name=$(1) -rd def_file=$(2) -rd tech_file=$(3) \
  -rd lef_files="$(4)" -rd cell_files="$(5)" -rd out_file=$(6)

TILE_CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds)
TILE_GDS_SETTINGS := $(call gds_merge,kse_tile,$(TILE_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TILE_LEF_FILES),$(TILE_CELL_GDS),$(TILE_OUT)/6_final.gds)

$(TILE_OUT)/6_final.gds.stamp: $(TILE_OUT)/6_final.def $(GDS_MERGE_SCRIPT) FORCE
	$(call content_stamp,$(TILE_GDS_SETTINGS))

$(TILE_OUT)/6_final.gds: $(TILE_OUT)/6_final.gds.stamp
	$(call gds_merge,kse_tile,$(TILE_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TILE_LEF_FILES),$(TILE_CELL_GDS),$@) \
	  2>&1 | tee $(TILE_OUT)/gds.log

.PHONY: gds-tile
gds-tile: $(TILE_OUT)/6_final.gds

# ABSTRACT AND TIMING VIEWS
# From the final layout, each corner in a session of its own, and from constraints
# without the boundary driver, which the timing model would otherwise count into every arc.
$(TILE_OUT)/views.sdc: $(TILE_SDC)
	grep -v '^set_driving_cell' $< > $@

# $(call tile_view,corner,lib files,outputs)
define tile_view
$(TILE_OUT)/views_$(1).stamp: $(TILE_OUT)/6_final.odb $(TILE_OUT)/6_final_$(1).spef $(TILE_OUT)/views.sdc \
  $(TILE_COMMON) $(TILE_FLOW)/views.tcl FORCE
	$$(call content_stamp,$(2) $(PNR_TOOL) $(TILE_FLOW)/views.tcl)

$(3) &: $(TILE_OUT)/views_$(1).stamp
	$$(tile_layout_env) SDC_FILE=$(TILE_OUT)/views.sdc CORNERS= LIB_FILES="$(2)" VIEW_CORNER=$(1) \
	  $$(call pnr,$(TILE_FLOW)/views.tcl,$(TILE_OUT)/views_$(1).log) > /dev/null
endef
$(eval $(call tile_view,slow,$(TILE_SLOW_LIB_FILES),$(TILE_OUT)/kse_tile.lef $(TILE_OUT)/kse_tile_ss.lib))
$(eval $(call tile_view,typ,$(TILE_TYP_LIB_FILES),$(TILE_OUT)/kse_tile_tt.lib))
$(eval $(call tile_view,fast,$(TILE_FAST_LIB_FILES),$(TILE_OUT)/kse_tile_ff.lib))

.PHONY: views-tile
views-tile: $(TILE_OUT)/kse_tile.lef $(TILE_OUT)/kse_tile_ss.lib $(TILE_OUT)/kse_tile_tt.lib \
  $(TILE_OUT)/kse_tile_ff.lib $(TILE_OUT)/6_final.gds

# CELL COUNTS
# $(call tile_count,label,input)
tile_count = COUNT_LABEL=$(1) COUNT_INPUT=$(2) COUNT_TABLE=$@.new \
  $(call pnr,$(TILE_FLOW)/count.tcl,$(TILE_OUT)/count.log) > /dev/null

$(TILE_OUT)/counts.txt: $(TILE_OUT)/lanes1/1_synth.v $(TILE_OUT)/1_synth.v $(TILE_OUT)/3_place.odb \
  $(TILE_OUT)/6_final.odb flow/lib/common.tcl flow/lib/scan_enable.tcl $(TILE_FLOW)/count.tcl
	rm -f $@.new
	$(call tile_count,synth_lanes1,$(TILE_OUT)/lanes1/1_synth.v)
	$(call tile_count,synth_lanes$(TILE_LANES),$(TILE_OUT)/1_synth.v)
	$(call tile_count,place_lanes$(TILE_LANES),$(TILE_OUT)/3_place.odb)
	$(call tile_count,final_lanes$(TILE_LANES),$(TILE_OUT)/6_final.odb)
	mv $@.new $@
	cat $@

.PHONY: count count-tile
count: count-tile
count-tile: $(TILE_OUT)/counts.txt

# LAYOUT PICTURES
# Every picture's caption names the make target and the commit that drew it, in a band of
# IMAGE_CAPTION_ROWS pixels that the comparison of pictures leaves out.
IMAGE_COMMIT ?= $(shell git rev-parse --short HEAD)
image_caption = make $(1) at commit $(or $(IMAGE_COMMIT),$(error pictures: no commit to name in the caption))
IMAGE_CAPTION_ROWS := 20

doc/images/kse_tile_place.png: $(TILE_OUT)/3_place.def $(TILE_FLOW)/image.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIRES=0 IMAGE_CAPTION="$(call image_caption,image-tile)" \
	  IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) $(call view,$(TILE_FLOW)/image.tcl,$(TILE_OUT)/image.log) > /dev/null

doc/images/kse_tile.png: $(TILE_OUT)/6_final.def $(TILE_FLOW)/image.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIRES=1 IMAGE_CAPTION="$(call image_caption,image-tile)" \
	  IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) $(call view,$(TILE_FLOW)/image.tcl,$(TILE_OUT)/image.log) > /dev/null

.PHONY: image-tile
image-tile: doc/images/kse_tile_place.png doc/images/kse_tile.png

# EQUIVALENCE
# Scan is compared in functional mode: scan_en is held at 0 and the chain outputs are left out.
# equiv-tile-gpl proves the netlist of global placement, which CI builds, and equiv-tile the
# final one.
# $(call tile_equiv_job,netlist,work folder)
tile_equiv_job = $(call equiv_job,kse_tile,$(TILE_RTL),LANES=$(TILE_LANES),$(1),$(TILE_OUT)/1_synth_stages,$(2),scan_out,scan_en=0)

$(TILE_OUT)/equiv_gpl/job.yaml: $(TILE_OUT)/3_gpl.v $(TILE_RTL) $(EQUIV_JOB_SCRIPT)
	$(call tile_equiv_job,$<,$(@D))

$(TILE_OUT)/equiv/job.yaml: $(TILE_OUT)/6_final.v $(TILE_RTL) $(EQUIV_JOB_SCRIPT)
	$(call tile_equiv_job,$<,$(@D))

.PHONY: equiv-tile equiv-tile-gpl
equiv-tile-gpl: $(TILE_OUT)/equiv_gpl/job.yaml
	$(call equiv,$(TILE_OUT)/equiv_gpl) 2>&1 | tee $(TILE_OUT)/equiv_gpl.log

equiv-tile: $(TILE_OUT)/equiv/job.yaml
	$(call equiv,$(TILE_OUT)/equiv) 2>&1 | tee $(TILE_OUT)/equiv.log

# EARLY SIGN-OFF
.PHONY: early-tile
early-tile: $(TILE_OUT)/3_gpl.def
	signoff run signoff/kse_tile.toml --early $< --out build/signoff_early_tile
