TOP_OUT := build/kse_top
TOP_FLOW := flow/kse_top
TOP_RTL_DIR ?= rtl
TOP_RTL := $(addprefix $(TOP_RTL_DIR)/,kse_sync.v kse_clock_gate.v kse_clock_mux.v kse_clock_div.v \
  kse_sram_sf.v kse_sram_coef.v kse_axi_slave.v kse_regs.v kse_sequencer.v kse_particle_in.v \
  kse_turnaround.v kse_spine_stage.v kse_force_out.v kse_tile.v kse_top.v)
TOP_SDC := constraints/kse_top.func.sdc
TOP_SDC_SHIFT := constraints/kse_top.shift.sdc

# MACRO VIEWS
# The tiles are hard macros here. Their abstract and slow timing view come from the tile's
# layout; without a timing view the tiles are black boxes with no arcs.
TOP_SRAMS := fakeram_256x64 fakeram7_256x34
TOP_TILE_LEF ?= $(TILE_OUT)/kse_tile.lef
TOP_TILE_LIB ?= $(wildcard $(TILE_OUT)/kse_tile_ss.lib)
TOP_LIB_FILES := $(LIB_FILES) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib) $(TOP_TILE_LIB)
TOP_LEF_FILES := $(LEF_FILES) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef) $(TOP_TILE_LEF)

$(TOP_OUT)/%: LIB_FILES := $(TOP_LIB_FILES)
$(TOP_OUT)/%: LEF_FILES := $(TOP_LEF_FILES)

# Environment of the layout steps, which their stamps hold too
top_layout_env = RESULTS_DIR=$(TOP_OUT) REPORTS_DIR=$(TOP_OUT)/reports \
  NETLIST=$(TOP_OUT)/1_synth.v SDC_FILE=$(TOP_SDC)
top_layout_settings = $(top_layout_env) $(TOP_LIB_FILES) $(TOP_LEF_FILES) $(DONT_USE)

# SYNTHESIS
# The tiles are black boxes. The units stay modules while they are built, so that the
# floorplan can fence each unit's cells.
TOP_KEEP := kse_particle_in kse_sequencer kse_axi_slave kse_regs kse_turnaround \
  kse_spine_stage kse_force_out
top_synth = $(call synthesize,kse_top,$(TOP_RTL),kse_tile,$(TOP_KEEP),$(TOP_SDC),,$(TOP_OUT)/1_synth.v,$(TOP_OUT)/1_synth_stages,$(TOP_OUT)/reports)

$(TOP_OUT)/1_synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(top_synth))

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.stamp
	mkdir -p $(TOP_OUT)/reports
	$(top_synth) 2>&1 | tee $(TOP_OUT)/1_synth.log

.PHONY: synth-top
synth-top: $(TOP_OUT)/1_synth.v

# FLOORPLAN
$(TOP_OUT)/2_floorplan.stamp: $(TOP_OUT)/1_synth.v $(TOP_SDC) $(TOP_TILE_LEF) flow/lib/common.tcl \
  $(TILE_FLOW)/scan.tcl $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl macros.tcl pdn.tcl bumps.tcl pins.tcl regions.tcl scan.tcl) FORCE
	$(call content_stamp,$(top_layout_settings) $(call pnr,$(TOP_FLOW)/floorplan.tcl,))

$(TOP_OUT)/2_floorplan.odb $(TOP_OUT)/2_floorplan.def $(TOP_OUT)/reports/power_sources.toml &: $(TOP_OUT)/2_floorplan.stamp
	mkdir -p $(TOP_OUT)/reports
	$(top_layout_env) $(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_OUT)/2_floorplan.log) > /dev/null

# PLACEMENT
$(TOP_OUT)/3_place.stamp: $(TOP_OUT)/2_floorplan.odb $(TOP_SDC) flow/lib/common.tcl \
  $(TILE_FLOW)/scan.tcl $(addprefix $(TOP_FLOW)/,setup.tcl place.tcl regions.tcl scan.tcl) FORCE
	$(call content_stamp,$(top_layout_settings) $(call pnr,$(TOP_FLOW)/place.tcl,))

$(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.def $(TOP_OUT)/3_place.v $(TOP_OUT)/reports/3_place.regions.txt &: $(TOP_OUT)/3_place.stamp
	$(top_layout_env) $(call pnr,$(TOP_FLOW)/place.tcl,$(TOP_OUT)/3_place.log) > /dev/null

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb

# LAYOUT PICTURE
doc/images/kse_top_place.png: $(TOP_OUT)/3_place.def $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image_view.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ LEF_FILES="$(TOP_LEF_FILES)" $(call view,$(TOP_FLOW)/image.tcl,$(TOP_OUT)/image.log) > /dev/null

.PHONY: image-top
image-top: doc/images/kse_top_place.png

# EARLY SIGN-OFF
.PHONY: early-top
early-top: $(TOP_OUT)/3_place.def
	signoff run signoff/kse_top.toml --early $< --out build/signoff_early_top

# CLOCK TREE
$(TOP_OUT)/4_cts.stamp: $(TOP_OUT)/3_place.odb $(TOP_SDC) flow/lib/common.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl clock.tcl) FORCE
	$(call content_stamp,$(top_layout_settings) $(call pnr,$(TOP_FLOW)/clock.tcl,))

$(TOP_OUT)/4_cts.odb $(TOP_OUT)/4_cts.def &: $(TOP_OUT)/4_cts.stamp
	$(top_layout_env) $(call pnr,$(TOP_FLOW)/clock.tcl,$(TOP_OUT)/4_cts.log) > /dev/null

.PHONY: cts-top
cts-top: $(TOP_OUT)/4_cts.odb
