# 1.4 GHZ GRADE
# The grade's tile is built by the tile's own rules, in a folder of its own, with the
# grade's constraints and settings given to a make call of its own. The final rounds
# repair setup to 20 ps, which the tile loses in part when it is timed flat in the top.
GRADE_TILE_OUT := build/kse_tile_1400
GRADE_TILE_VARS := TILE_OUT=$(GRADE_TILE_OUT) TILE_SDC=constraints/kse_tile_1400.func.sdc \
  TILE_SETTINGS=flow/kse_tile_1400/settings.tcl TILE_ECO_SETUP_TARGET=20

# make grade-tile-TARGET runs a tile target for the grade, such as grade-tile-place-tile.
grade-tile-%:
	$(MAKE) $(GRADE_TILE_VARS) $*

# SIGN-OFF
# The grade signs off beside the 1.2 GHz part and needs nothing of it but the patched
# sources. While a row of the grade stands in signoff/pending, the grade's runs leave out
# the release bars, under which any pending row fails, and end OPEN; the 1.2 GHz levels
# keep them.
GRADE_PENDING = $(shell grep -s '^kse_t[a-z]*_1400' signoff/pending)
GRADE_SIGNOFF_FLAGS = $(if $(GRADE_PENDING),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))

.PHONY: signoff-1400 signoff-tile-1400 signoff-top-1400
# The grade's part of the stage graph (in the Makefile): its layouts, both sign-off runs,
# its own checks and its hand-off. The pin check reads the 1.2 GHz top's layout as well.
signoff-1400:
	rm -rf $(STAGE_OUT)
	$(MAKE) -j $(STAGE_JOBS) --no-print-directory stage-signoff-top-1400 stage-checks-1400 stage-handoff-1400
	@$(call stage_summary)

# The bodies of the grade's sign-off stages.
signoff-tile-1400: clear-src
	$(MAKE) grade-tile-views-tile grade-tile-gds-tile
	signoff run signoff/kse_tile_1400.toml --out build/signoff_tile_1400 -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS)

# The top's levels check reads the grade tile's run, which its configuration names, so the
# graph starts this stage once the tile's has ended.
signoff-top-1400: clear-src
	$(MAKE) grade-top-final-top grade-top-gds-top
	signoff run signoff/kse_top_1400.toml --out build/signoff_top_1400 -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS)

# The grade's top is the RTL with the run counters and the counter clear, as the two patches
# write it, built by the top's rules over the grade's tile.
GRADE_TOP_OUT := build/kse_top_1400
GRADE_TOP_VARS := TOP_OUT=$(GRADE_TOP_OUT) TOP_RTL_DIR=$(CLEAR_SRC)/rtl TOP_DEFINES=KSE_GRADE_1400 \
  TOP_SDC=constraints/kse_top_1400.func.sdc TOP_SDC_SHIFT=constraints/kse_top_1400.shift.sdc \
  TOP_SETTINGS=flow/kse_top_1400/settings.tcl TOP_SETTINGS_FILES=flow/kse_top_1400/pins.tsv

# The release 1.2 top's pins, as the grade's floorplan places them. The table is rebuilt
# from the 1.2 GHz top's final DEF, whose SHA-256 the release 1.2 manifest gives.
.PHONY: pins-table-1400
pins-table-1400: $(TOP_OUT)/6_final.def
	python3 scripts/pin_table.py --def $< --out flow/kse_top_1400/pins.tsv

# make grade-top-TARGET runs a top target for the grade, such as grade-top-place-top.
grade-top-%: clear-src
	$(MAKE) $(GRADE_TILE_VARS) $(GRADE_TOP_VARS) $*

# LAYOUT PICTURES
# The grade's routed tile and top, drawn as the 1.2 GHz part's are, from the final DEFs as
# they stand; the top reads the grade tile's abstract.
GRADE_TOP_LEF_FILES = $(patsubst $(TILE_OUT)/%,$(GRADE_TILE_OUT)/%,$(TOP_LEF_FILES))

doc/images/kse_tile_1400.png: $(GRADE_TILE_OUT)/6_final.def $(TILE_FLOW)/image.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIRES=1 IMAGE_CAPTION="$(call image_caption,image-1400)" \
	  IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) $(call view,$(TILE_FLOW)/image.tcl,$(GRADE_TILE_OUT)/image.log) > /dev/null

doc/images/kse_top_1400.png: $(GRADE_TOP_OUT)/6_final.def $(GRADE_TILE_OUT)/kse_tile.lef $(TOP_FLOW)/image.tcl \
  $(TOP_FLOW)/image_routed.tcl flow/lib/caption.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_VIEW=image_routed.tcl LEF_FILES="$(GRADE_TOP_LEF_FILES)" \
	  IMAGE_CAPTION="$(call image_caption,image-1400)" IMAGE_CAPTION_ROWS=$(IMAGE_CAPTION_ROWS) \
	  $(call view,$(TOP_FLOW)/image.tcl,$(GRADE_TOP_OUT)/image_routed.log) > /dev/null

.PHONY: image-1400
image-1400: doc/images/kse_tile_1400.png doc/images/kse_top_1400.png
