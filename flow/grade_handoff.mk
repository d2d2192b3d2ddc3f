# 1.4 GHZ GRADE HAND-OFF
# The grade is a drop-in, so its views keep the level names kse_tile and kse_top and go to a
# folder of their own. TILE_OUT and TOP_OUT are left at the 1.2 GHz folders: no flow rule then
# reaches the grade's layouts, and the hand-off reads them as they stand. The manifest names
# the grade's targets that rebuild them.
GRADE_HANDOFF_OUT := build/handoff_1400
GRADE_HANDOFF_SETTINGS = HANDOFF_OUT=$(GRADE_HANDOFF_OUT) HANDOFF_WORK=$(GRADE_HANDOFF_OUT)_work \
  HANDOFF_TILE=$(GRADE_TILE_OUT) HANDOFF_TOP=$(GRADE_TOP_OUT) \
  HANDOFF_CONSTRAINTS_kse_tile=constraints/kse_tile_1400 HANDOFF_CONSTRAINTS_kse_top=constraints/kse_top_1400 \
  HANDOFF_TARGET=handoff-1400 \
  HANDOFF_TILE_TARGET=grade-tile-final-tile HANDOFF_TILE_GDS_TARGET=grade-tile-gds-tile \
  HANDOFF_TILE_VIEWS_TARGET=grade-tile-views-tile \
  HANDOFF_TOP_TARGET=grade-top-final-top HANDOFF_TOP_GDS_TARGET=grade-top-gds-top

.PHONY: handoff-1400
handoff-1400:
	$(MAKE) handoff $(GRADE_HANDOFF_SETTINGS)
	$(MAKE) check-model $(GRADE_HANDOFF_SETTINGS)
	$(MAKE) check-model-fault $(GRADE_HANDOFF_SETTINGS)
	$(MAKE) check-handoff-sdc $(GRADE_HANDOFF_SETTINGS)
	$(MAKE) check-handoff-sdc-fault $(GRADE_HANDOFF_SETTINGS)
