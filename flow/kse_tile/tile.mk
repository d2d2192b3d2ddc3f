TILE_OUT := build/kse_tile
TILE_FLOW := flow/kse_tile
TILE_LANES ?= 2
TILE_RTL_DIR ?= rtl
TILE_RTL := $(addprefix $(TILE_RTL_DIR)/,kse_clock_gate.v kse_phase.v kse_sincos.v kse_lane.v kse_tile.v)
TILE_SDC := constraints/kse_tile.func.sdc

# Environment of the layout steps, which their stamps hold too
tile_layout_env = RESULTS_DIR=$(TILE_OUT) REPORTS_DIR=$(TILE_OUT)/reports \
  NETLIST=$(TILE_OUT)/1_synth.v SDC_FILE=$(TILE_SDC)
tile_layout_settings = $(tile_layout_env) $(LIB_FILES) $(LEF_FILES) $(DONT_USE)

# SYNTHESIS
# The lanes stay modules while they are built, so the floorplan can find each lane's cells.
TILE_KEEP := kse_lane
# $(call tile_synth,lanes,folder)
tile_synth = $(call synthesize,kse_tile,$(TILE_RTL),,$(TILE_KEEP),$(TILE_SDC),LANES=$(1),$(2)/1_synth.v,$(2)/1_synth_stages,$(2)/reports)

$(TILE_OUT)/1_synth.stamp: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(call tile_synth,$(TILE_LANES),$(TILE_OUT)))

$(TILE_OUT)/1_synth.v: $(TILE_OUT)/1_synth.stamp
	mkdir -p $(TILE_OUT)/reports
	$(call tile_synth,$(TILE_LANES),$(TILE_OUT)) 2>&1 | tee $(TILE_OUT)/1_synth.log

$(TILE_OUT)/lanes1/1_synth.stamp: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(call tile_synth,1,$(TILE_OUT)/lanes1))

$(TILE_OUT)/lanes1/1_synth.v: $(TILE_OUT)/lanes1/1_synth.stamp
	mkdir -p $(TILE_OUT)/lanes1/reports
	$(call tile_synth,1,$(TILE_OUT)/lanes1) 2>&1 | tee $(TILE_OUT)/lanes1/1_synth.log

.PHONY: synth-tile synth-tile-lanes1
synth-tile: $(TILE_OUT)/1_synth.v
synth-tile-lanes1: $(TILE_OUT)/lanes1/1_synth.v

# FLOORPLAN
$(TILE_OUT)/2_floorplan.stamp: $(TILE_OUT)/1_synth.v $(TILE_SDC) flow/lib/common.tcl \
  $(addprefix $(TILE_FLOW)/,setup.tcl floorplan.tcl pdn.tcl scan.tcl slices.tcl) FORCE
	$(call content_stamp,$(tile_layout_settings) $(call pnr,$(TILE_FLOW)/floorplan.tcl,))

$(TILE_OUT)/2_floorplan.odb $(TILE_OUT)/2_floorplan.def $(TILE_OUT)/slices.tsv &: $(TILE_OUT)/2_floorplan.stamp
	mkdir -p $(TILE_OUT)/reports
	$(tile_layout_env) $(call pnr,$(TILE_FLOW)/floorplan.tcl,$(TILE_OUT)/2_floorplan.log) > /dev/null

# PLACEMENT
$(TILE_OUT)/3_place.stamp: $(TILE_OUT)/2_floorplan.odb $(TILE_SDC) flow/lib/common.tcl \
  $(addprefix $(TILE_FLOW)/,setup.tcl place.tcl scan.tcl) FORCE
	$(call content_stamp,$(tile_layout_settings) $(call pnr,$(TILE_FLOW)/place.tcl,))

$(TILE_OUT)/3_place.odb $(TILE_OUT)/3_place.def $(TILE_OUT)/3_place.v &: $(TILE_OUT)/3_place.stamp
	$(tile_layout_env) $(call pnr,$(TILE_FLOW)/place.tcl,$(TILE_OUT)/3_place.log) > /dev/null

# CLOCK TREE
$(TILE_OUT)/4_cts.stamp: $(TILE_OUT)/3_place.odb $(TILE_SDC) flow/lib/common.tcl \
  $(addprefix $(TILE_FLOW)/,setup.tcl clock.tcl) FORCE
	$(call content_stamp,$(tile_layout_settings) $(call pnr,$(TILE_FLOW)/clock.tcl,))

$(TILE_OUT)/4_cts.odb $(TILE_OUT)/4_cts.def &: $(TILE_OUT)/4_cts.stamp
	$(tile_layout_env) $(call pnr,$(TILE_FLOW)/clock.tcl,$(TILE_OUT)/4_cts.log) > /dev/null

.PHONY: floorplan-tile place-tile cts-tile
floorplan-tile: $(TILE_OUT)/2_floorplan.odb
place-tile: $(TILE_OUT)/3_place.odb
cts-tile: $(TILE_OUT)/4_cts.odb

# ABSTRACT AND TIMING VIEWS
# For the top, from the tile with its tree, until the routed tile replaces them.
$(TILE_OUT)/views.sdc: $(TILE_SDC)
	grep -v '^set_driving_cell' $< > $@

$(TILE_OUT)/kse_tile.lef $(TILE_OUT)/kse_tile_ss.lib &: $(TILE_OUT)/4_cts.odb $(TILE_OUT)/views.sdc \
  flow/lib/common.tcl $(addprefix $(TILE_FLOW)/,setup.tcl views.tcl)
	$(tile_layout_env) SDC_FILE=$(TILE_OUT)/views.sdc \
	  $(call pnr,$(TILE_FLOW)/views.tcl,$(TILE_OUT)/views.log) > /dev/null

.PHONY: views-tile
views-tile: $(TILE_OUT)/kse_tile.lef

# CELL COUNTS
# $(call tile_count,label,input)
tile_count = COUNT_LABEL=$(1) COUNT_INPUT=$(2) COUNT_TABLE=$@.new \
  $(call pnr,$(TILE_FLOW)/count.tcl,$(TILE_OUT)/count.log) > /dev/null

$(TILE_OUT)/counts.txt: $(TILE_OUT)/lanes1/1_synth.v $(TILE_OUT)/1_synth.v $(TILE_OUT)/3_place.odb \
  flow/lib/common.tcl $(TILE_FLOW)/count.tcl
	rm -f $@.new
	$(call tile_count,synth_lanes1,$(TILE_OUT)/lanes1/1_synth.v)
	$(call tile_count,synth_lanes$(TILE_LANES),$(TILE_OUT)/1_synth.v)
	$(call tile_count,place_lanes$(TILE_LANES),$(TILE_OUT)/3_place.odb)
	mv $@.new $@
	cat $@

.PHONY: count count-tile
count: count-tile
count-tile: $(TILE_OUT)/counts.txt

# LAYOUT PICTURE
doc/images/kse_tile_place.png: $(TILE_OUT)/3_place.def $(TILE_FLOW)/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ $(call view,$(TILE_FLOW)/image.tcl,$(TILE_OUT)/image.log) > /dev/null

.PHONY: image-tile
image-tile: doc/images/kse_tile_place.png

# EQUIVALENCE OF THE PLACED NETLIST
# Scan is compared in functional mode: scan_en is held at 0 and the chain outputs are left out.
$(TILE_OUT)/equiv/job.yaml: $(TILE_OUT)/3_place.v $(TILE_RTL) $(EQUIV_JOB_SCRIPT)
	$(call equiv_job,kse_tile,$(TILE_RTL),LANES=$(TILE_LANES),$(TILE_OUT)/3_place.v,$(TILE_OUT)/1_synth_stages,$(TILE_OUT)/equiv,scan_out,scan_en=0)

.PHONY: equiv-tile
equiv-tile: $(TILE_OUT)/equiv/job.yaml
	$(call equiv,$(TILE_OUT)/equiv) 2>&1 | tee $(TILE_OUT)/equiv.log

# EARLY SIGN-OFF
.PHONY: early-tile
early-tile: $(TILE_OUT)/3_place.def
	signoff run signoff/kse_tile.toml --early $< --out build/signoff_early_tile
