# ANALYSES OF THE FINAL LAYOUTS
# Power, IR drop, clock trees, utilization and Vt mix by level and region, and the force
# FIFO's placement and paths, from the final databases and sign-off's reports. Like the
# checks, these read what was built and never start the flow or sign-off.
REGIONS_OUT ?= build/analysis2
REGIONS_THREADS ?= 2
SIGNOFF_TOP_DIR ?= build/signoff_top
SIGNOFF_TILE_DIR ?= build/signoff_tile
# Named on the pictures and in the summary where it is known.
REGIONS_COMMIT ?=
REGIONS_IMAGES := kse_top_ir_vdd.png kse_top_ir_vss.png kse_top_east_cap.png kse_top_force_bits.png

REGIONS_LIBS_SLOW = $(call check_libs,SS) $(CHECK_SRAM_LIBS) $(TILE_OUT)/kse_tile_ss.lib
REGIONS_LIBS_FAST = $(call check_libs,FF) $(CHECK_SRAM_LIBS) $(TILE_OUT)/kse_tile_ff.lib

REGIONS_LAYOUT_INPUTS = $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.spef $(TOP_OUT)/6_final.v \
  $(TILE_OUT)/6_final.def $(TILE_OUT)/6_final.v $(TILE_OUT)/6_final_slow.spef $(TILE_OUT)/6_final_fast.spef \
  $(TILE_OUT)/6_final_typ.spef $(TILE_OUT)/kse_tile.lef $(TILE_OUT)/kse_tile_ss.lib $(TILE_OUT)/kse_tile_tt.lib \
  $(TILE_OUT)/kse_tile_ff.lib
REGIONS_SIGNOFF_INPUTS = $(SIGNOFF_TOP_DIR)/report.json $(SIGNOFF_TOP_DIR)/power/instances.tsv \
  $(SIGNOFF_TOP_DIR)/ir/VDD.voltage.csv $(SIGNOFF_TOP_DIR)/ir/VSS.voltage.csv \
  $(SIGNOFF_TILE_DIR)/report.json $(SIGNOFF_TILE_DIR)/power/instances.tsv \
  $(SIGNOFF_TILE_DIR)/ir/VDD.voltage.csv $(SIGNOFF_TILE_DIR)/ir/VSS.voltage.csv

# $(call regions_need,files): every input must be there and not empty
regions_need = status=0; for input in $(1); do \
  if [ ! -s $$input ]; then echo "analyses: missing input $$input"; status=1; fi; \
  done; exit $$status

.PHONY: analyses analyses-layout-inputs analyses-signoff-inputs analyses-layout analyses-clocks analyses-vt \
  analyses-images analyses-pictures
# The steps run one after another, so that the analyses keep to their threads under make -j.
.NOTPARALLEL: analyses

analyses-layout-inputs:
	@$(call regions_need,$(REGIONS_LAYOUT_INPUTS))

analyses-signoff-inputs:
	@$(call regions_need,$(REGIONS_SIGNOFF_INPUTS))

# REGIONS, FIFO CELLS AND PATHS
# One session on the final top at both corners.
analyses-layout: analyses-layout-inputs
	@mkdir -p $(REGIONS_OUT)
	CORNERS="slow fast" SLOW_LIB_FILES="$(REGIONS_LIBS_SLOW)" FAST_LIB_FILES="$(REGIONS_LIBS_FAST)" \
	  REGIONS_TOP_ODB=$(TOP_OUT)/6_final.odb REGIONS_TOP_SPEF=$(TOP_OUT)/6_final.spef \
	  REGIONS_SDC=$(CLOCK_TOP_SDC_func) REGIONS_OUT=$(REGIONS_OUT) \
	  $(call pnr_threads,scripts/analysis_regions.tcl,$(REGIONS_OUT)/layout.log,$(REGIONS_THREADS)) > /dev/null
	@grep -q '^analysis: done' $(REGIONS_OUT)/layout.log

# CLOCK TREES
# The project's clock check on the same databases, into this folder.
analyses-clocks: analyses-layout-inputs
	@mkdir -p $(REGIONS_OUT)
	$(MAKE) --no-print-directory check-clocks CHECK_OUT=$(REGIONS_OUT) CHECK_THREADS=$(REGIONS_THREADS) \
	  TILE_OUT=$(TILE_OUT) TOP_OUT=$(TOP_OUT) > $(REGIONS_OUT)/clocks.log

# VT MIX
analyses-vt: analyses-layout-inputs
	@mkdir -p $(REGIONS_OUT)
	$(CHECK_PYTHON) scripts/check_vt.py $(TILE_OUT)/6_final.v $(TOP_OUT)/6_final.v > $(REGIONS_OUT)/vt.log

# SUMMARY AND PICTURES
# The pictures are drawn with the klayout module, which the kit's Python holds.
REGIONS_PYTHON ?= $(or $(PYTHON_EXE),python3)

analyses: analyses-signoff-inputs analyses-layout analyses-clocks analyses-vt
	$(REGIONS_PYTHON) scripts/analysis_regions.py --out $(REGIONS_OUT) \
	  --top-out $(TOP_OUT) --tile-out $(TILE_OUT) $(if $(REGIONS_COMMIT),--commit $(REGIONS_COMMIT)) \
	  --caption "$(call image_caption,analyses)" \
	  --signoff-top $(SIGNOFF_TOP_DIR) --signoff-tile $(SIGNOFF_TILE_DIR) \
	  --limits-top signoff/kse_top.limits.toml --limits-tile signoff/kse_tile.limits.toml \
	  --tile-def $(TILE_OUT)/6_final.def --tile-lef $(CHECK_TILE_LEF_FILES)

analyses-images:
	@for image in $(REGIONS_IMAGES); do \
	  test -s $(REGIONS_OUT)/$$image || { echo "analyses-images: no $(REGIONS_OUT)/$$image"; exit 1; }; \
	  cp $(REGIONS_OUT)/$$image doc/images/$$image; \
	done

# LAYOUT PICTURES
# The flow's own pictures of both levels, drawn again from TILE_OUT and TOP_OUT into this
# folder and compared with those in doc/images, which nothing here overwrites.
REGIONS_PICTURES := kse_tile_place kse_tile kse_top_place kse_top
# $(call regions_picture,name,def,lef files,script,settings)
regions_picture = IMAGE_DEF=$(2) IMAGE_FILE=$(REGIONS_OUT)/pictures/$(1).png LEF_FILES="$(3)" $(5) \
  IMAGE_CAPTION="$(call image_caption,analyses-pictures)" IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) \
  $(call view,$(4),$(REGIONS_OUT)/pictures/$(1).log) > /dev/null

analyses-pictures: analyses-layout-inputs
	@mkdir -p $(REGIONS_OUT)/pictures
	$(call regions_picture,kse_tile_place,$(TILE_OUT)/3_place.def,$(TILE_LEF_FILES),$(TILE_FLOW)/image.tcl,IMAGE_WIRES=0)
	$(call regions_picture,kse_tile,$(TILE_OUT)/6_final.def,$(TILE_LEF_FILES),$(TILE_FLOW)/image.tcl,IMAGE_WIRES=1)
	$(call regions_picture,kse_top_place,$(TOP_OUT)/3_place.def,$(TOP_LEF_FILES),$(TOP_FLOW)/image.tcl,)
	$(call regions_picture,kse_top,$(TOP_OUT)/6_final.def,$(TOP_LEF_FILES),$(TOP_FLOW)/image.tcl,IMAGE_VIEW=image_routed.tcl)
	$(REGIONS_PYTHON) scripts/analysis_regions.py --compare-pictures $(REGIONS_OUT)/pictures doc/images \
	  $(IMAGE_CAPTION_ROWS) $(REGIONS_PICTURES) \
	  | tee $(REGIONS_OUT)/pictures/compare.log
