TOP_OUT := build/kse_top
TOP_FLOW := flow/kse_top
TOP_RTL_DIR ?= $(ECO_SRC)/rtl
TOP_RTL := $(addprefix $(TOP_RTL_DIR)/,$(TOP_RTL_NAMES))
TOP_SDC := constraints/kse_top.func.sdc
TOP_SDC_SHIFT := constraints/kse_top.shift.sdc

# MACRO VIEWS
# The tiles are hard macros here. Their abstract and slow timing view come from the tile's
# layout; without a timing view the tiles are black boxes with no arcs.
TOP_SRAMS := fakeram_256x64 fakeram7_256x34
TOP_TILE_LEF ?= $(TILE_OUT)/kse_tile.lef
TOP_TILE_LIB ?= $(TILE_OUT)/kse_tile_ss.lib
TOP_LIB_FILES := $(LIB_FILES) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib) $(TOP_TILE_LIB)
TOP_LEF_FILES := $(LEF_FILES) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef) $(TOP_TILE_LEF)

$(TOP_OUT)/%: LIB_FILES := $(TOP_LIB_FILES)
$(TOP_OUT)/%: LEF_FILES := $(TOP_LEF_FILES)

# The fast corner, for hold from the clock tree on.
TOP_TILE_LIB_FAST ?= $(TILE_OUT)/kse_tile_ff.lib
TOP_FAST_LIB_FILES := $(strip $(call asap7_libs,LVT SLVT,FF) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib) $(TOP_TILE_LIB_FAST))

# Environment of the layout steps, which their stamps hold too. From the clock tree on,
# setup is timed at SS and hold at SS and FF in one session.
top_layout_env = RESULTS_DIR=$(TOP_OUT) REPORTS_DIR=$(TOP_OUT)/reports \
  NETLIST=$(TOP_OUT)/1_synth.v SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SDC_SHIFT) TOP_SETTINGS=$(TOP_SETTINGS)
top_corner_env = CORNERS="slow fast" SLOW_LIB_FILES="$(TOP_LIB_FILES)" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)"
top_layout_settings = $(top_layout_env) $(TOP_LIB_FILES) $(TOP_LEF_FILES) $(DONT_USE)
top_corner_settings = $(top_layout_settings) $(top_corner_env)
# $(call top_pnr,script,log)
top_pnr = $(call pnr_threads,$(1),$(2),$(TOP_PNR_THREADS))

# SYNTHESIS
# The tiles are black boxes. The units stay modules while they are built, so that the
# floorplan can fence each unit's cells.
TOP_KEEP := kse_particle_in kse_sequencer kse_axi_slave kse_regs kse_turnaround \
  kse_spine_stage kse_force_out
# A grade names the macros of its RTL in TOP_DEFINES.
TOP_DEFINES ?=
top_synth = $(call synthesize,kse_top,$(TOP_RTL),kse_tile,$(TOP_KEEP),$(TOP_SDC),,$(TOP_OUT)/1_synth.v,$(TOP_OUT)/1_synth_stages,$(TOP_OUT)/reports,$(TOP_DEFINES))

$(TOP_OUT)/1_synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(top_synth))

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.stamp
	mkdir -p $(TOP_OUT)/reports
	$(top_synth) 2>&1 | tee $(TOP_OUT)/1_synth.log

.PHONY: synth-top
synth-top: $(TOP_OUT)/1_synth.v

# LEVEL SETTINGS
# The level's settings file (TOP_SETTINGS), read at the end of setup.tcl, and the files that it
# names (TOP_SETTINGS_FILES) are inputs of every stage.
TOP_SETTINGS ?= $(TOP_FLOW)/settings.tcl
TOP_SETTINGS_FILES ?= flow/kse_top_1400/pins.tsv
TOP_SETTINGS_INPUTS := $(TOP_SETTINGS) $(TOP_SETTINGS_FILES)

# FLOORPLAN
$(TOP_OUT)/2_floorplan.stamp: $(TOP_OUT)/1_synth.v $(TOP_SDC) $(TOP_TILE_LEF) flow/lib/common.tcl flow/lib/scan_enable.tcl $(LAYOUT_HOOKS) \
  $(TILE_FLOW)/scan.tcl $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl macros.tcl pdn.tcl bumps.tcl pins.tcl regions.tcl scan.tcl) \
  $(TOP_SETTINGS_INPUTS) FORCE
	$(call content_stamp,$(top_layout_settings) $(call top_pnr,$(TOP_FLOW)/floorplan.tcl,))

$(TOP_OUT)/2_floorplan.odb $(TOP_OUT)/2_floorplan.def $(TOP_OUT)/reports/power_sources.toml &: $(TOP_OUT)/2_floorplan.stamp
	mkdir -p $(TOP_OUT)/reports
	$(top_layout_env) $(call top_pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_OUT)/2_floorplan.log) > /dev/null

# PLACEMENT
$(TOP_OUT)/3_place.stamp: $(TOP_OUT)/2_floorplan.odb $(TOP_SDC) flow/lib/common.tcl flow/lib/scan_enable.tcl $(LAYOUT_HOOKS) \
  $(TILE_FLOW)/scan.tcl $(addprefix $(TOP_FLOW)/,setup.tcl place.tcl regions.tcl fifo_out.tcl scan.tcl spares.tcl) \
  flow/lib/spares.tcl $(TOP_SETTINGS_INPUTS) FORCE
	$(call content_stamp,$(top_layout_settings) $(call top_pnr,$(TOP_FLOW)/place.tcl,))

$(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.def $(TOP_OUT)/3_place.v $(TOP_OUT)/reports/3_place.regions.txt &: $(TOP_OUT)/3_place.stamp
	$(top_layout_env) $(call top_pnr,$(TOP_FLOW)/place.tcl,$(TOP_OUT)/3_place.log) > /dev/null

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb

# LAYOUT PICTURE
doc/images/kse_top_place.png: $(TOP_OUT)/3_place.def $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image_view.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ LEF_FILES="$(TOP_LEF_FILES)" IMAGE_CAPTION="$(call image_caption,image-top)" \
	  IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) $(call view,$(TOP_FLOW)/image.tcl,$(TOP_OUT)/image.log) > /dev/null

.PHONY: image-top
image-top: doc/images/kse_top_place.png

# EARLY SIGN-OFF
.PHONY: early-top
early-top: $(TOP_OUT)/3_place.def
	signoff run signoff/kse_top.toml --early $< --out build/signoff_early_top

# LATER STAGES
TOP_COMMON := flow/lib/common.tcl flow/lib/scan_enable.tcl flow/lib/extract.tcl $(LAYOUT_HOOKS) $(TOP_FLOW)/setup.tcl \
  $(TOP_SETTINGS_INPUTS)

# $(call top_stage,stage,script,inputs,outputs)
# A stage is redone when the content of its inputs, scripts or settings changes.
define top_stage
$(TOP_OUT)/$(1).stamp: $(3) $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOW)/$(2) FORCE
	$$(call content_stamp,$$(top_corner_settings) $$(call top_pnr,$(TOP_FLOW)/$(2),))

$(4) &: $(TOP_OUT)/$(1).stamp
	mkdir -p $(TOP_OUT)/reports
	$$(top_layout_env) $$(top_corner_env) $$(call top_pnr,$(TOP_FLOW)/$(2),$(TOP_OUT)/$(1).log) > /dev/null
endef

# CLOCK TREE
$(eval $(call top_stage,4_cts,clock.tcl,$(TOP_OUT)/3_place.odb $(TOP_TILE_LIB_FAST) $(TILE_FLOW)/scan.tcl \
  $(addprefix $(TOP_FLOW)/,regions.tcl clock_report.tcl clock_balance.tcl scan.tcl),\
  $(addprefix $(TOP_OUT)/,4_cts.odb 4_cts.def reports/4_cts.clock.txt)))

# ROUTING, FILL AND THE LAST REPAIRS
$(eval $(call top_stage,5_route,route.tcl,$(TOP_OUT)/4_cts.odb $(TOP_FLOW)/clock_balance.tcl,\
  $(addprefix $(TOP_OUT)/,5_route.odb 5_route.def)))
$(eval $(call top_stage,5_shift,shift.tcl,$(TOP_OUT)/5_route.odb $(TOP_SDC_SHIFT) \
  $(addprefix $(TOP_FLOW)/,clock_balance.tcl eco_common.tcl),\
  $(addprefix $(TOP_OUT)/,5_shift.odb 5_shift.def)))
$(eval $(call top_stage,6_fill,fill.tcl,$(TOP_OUT)/5_shift.odb,\
  $(addprefix $(TOP_OUT)/,6_fill.odb 6_fill.def)))
$(eval $(call top_stage,6_final,eco.tcl,$(TOP_OUT)/6_fill.odb \
  $(addprefix $(TOP_FLOW)/,regions.tcl clock_report.tcl clock_balance.tcl eco_common.tcl),\
  $(addprefix $(TOP_OUT)/,6_final.odb 6_final.def 6_final.v 6_final.spef reports/6_final.clock.txt)))

.PHONY: cts-top route-top fill-top final-top
cts-top: $(TOP_OUT)/4_cts.odb
route-top: $(TOP_OUT)/5_route.odb
fill-top: $(TOP_OUT)/6_fill.odb
final-top: $(TOP_OUT)/6_final.odb

# GDS
# The kit's cells come in by the shared merge, which reports the macros that have no
# layout yet (the SRAMs, which have none in the kit, and the tile) and exits 1. The
# tile's own layout then takes the place of its empty cell, and that step fails on any
# empty cell but the SRAMs'.
TOP_TILE_GDS ?= $(TILE_OUT)/6_final.gds
TOP_CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds)
TOP_GDS_SETTINGS := $(call gds_merge,kse_top,$(TOP_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TOP_LEF_FILES),$(TOP_CELL_GDS),$(TOP_OUT)/6_final_cells.gds)

$(TOP_OUT)/6_final.gds.stamp: $(TOP_OUT)/6_final.def $(GDS_MERGE_SCRIPT) $(TOP_FLOW)/tile_gds.py \
  $(TOP_TILE_GDS) FORCE
	$(call content_stamp,$(TOP_GDS_SETTINGS) $(TOP_TILE_GDS))

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.gds.stamp
	{ $(call gds_merge,kse_top,$(TOP_OUT)/6_final.def,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TOP_LEF_FILES),$(TOP_CELL_GDS),$(TOP_OUT)/6_final_cells.gds) \
	  || test -s $(TOP_OUT)/6_final_cells.gds; } 2>&1 | tee $(TOP_OUT)/gds.log
	klayout -zz -r $(TOP_FLOW)/tile_gds.py -rd in_file=$(TOP_OUT)/6_final_cells.gds \
	  -rd def_file=$(TOP_OUT)/6_final.def -rd tile_file=$(TOP_TILE_GDS) -rd out_file=$@ 2>&1 | tee -a $(TOP_OUT)/gds.log

.PHONY: gds-top
gds-top: $(TOP_OUT)/6_final.gds

# ROUTED LAYOUT PICTURE
doc/images/kse_top.png: $(TOP_OUT)/6_final.def $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image_routed.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_VIEW=image_routed.tcl LEF_FILES="$(TOP_LEF_FILES)" \
	  IMAGE_CAPTION="$(call image_caption,image-routed-top)" IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) \
	  $(call view,$(TOP_FLOW)/image.tcl,$(TOP_OUT)/image_routed.log) > /dev/null

.PHONY: image-routed-top
image-routed-top: doc/images/kse_top.png

# SIGN-OFF
.PHONY: signoff-top signoff-top-timing
signoff-top-timing: $(TOP_OUT)/6_final.def
	signoff run signoff/kse_top.toml --only slack,electrical,clocks --out build/signoff_top_se -j 4

signoff-top: $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.gds
	signoff run signoff/kse_top.toml --out build/signoff_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
