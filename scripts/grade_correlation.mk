# 1.4 GHZ GRADE AGAINST SIGN-OFF
# The grade's levels get the same sessions and table as the 1.2 GHz levels, with the
# grade's constraints and the grade tile's views. TILE_OUT and TOP_OUT stay at the 1.2 GHz
# folders, so no flow rule reaches the grade's layouts and the sessions read them as they stand.
GRADE_CORRELATION_OUT ?= build/correlation_1400/correlation_table.rst
GRADE_SIGNOFF_TILE_DIR ?= build/signoff_tile_1400
GRADE_SIGNOFF_TOP_DIR ?= build/signoff_top_1400
GRADE_TILE_VIEWS := $(foreach corner,ss tt ff,$(GRADE_TILE_OUT)/kse_tile_$(corner).lib)

# LIBRARIES BY CORNER
final_timing_libs_kse_tile_1400_ss = $(TILE_SLOW_LIB_FILES)
final_timing_libs_kse_tile_1400_tt = $(TILE_TYP_LIB_FILES)
final_timing_libs_kse_tile_1400_ff = $(TILE_FAST_LIB_FILES)
final_timing_libs_kse_top_1400_ss = $(call tile_corner_libs,SS) $(final_timing_srams) $(GRADE_TILE_OUT)/kse_tile_ss.lib
final_timing_libs_kse_top_1400_tt = $(call tile_corner_libs,TT) $(final_timing_srams) $(GRADE_TILE_OUT)/kse_tile_tt.lib
final_timing_libs_kse_top_1400_ff = $(call tile_corner_libs,FF) $(final_timing_srams) $(GRADE_TILE_OUT)/kse_tile_ff.lib

# SESSIONS
$(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(FINAL_TIMING_CORNERS),\
  $(eval $(call final_timing,kse_tile_1400,$(GRADE_TILE_OUT),$(GRADE_TILE_OUT)/6_final_slow.spef,$(mode),$(corner)))\
  $(eval $(call final_timing,kse_top_1400,$(GRADE_TOP_OUT),$(GRADE_TOP_OUT)/6_final.spef,$(mode),$(corner)))))

# The shared rule adds only views under TILE_OUT to a session's inputs.
$(call final_timing_tables,$(GRADE_TOP_OUT)): $(GRADE_TILE_VIEWS)

.PHONY: final-timing-tile-1400 final-timing-top-1400 correlation-1400
final-timing-tile-1400:
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) $(call final_timing_tables,$(GRADE_TILE_OUT))

final-timing-top-1400:
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) $(call final_timing_tables,$(GRADE_TOP_OUT))

# TABLE
# The table holds sign-off to the constraints that the sessions read. Where a sign-off run
# predates a change to their comments alone, GRADE_SIGNOFF_CONSTRAINTS can name a folder
# with the files as that run read them, which the table's run should then say.
GRADE_SIGNOFF_CONSTRAINTS ?= constraints
.NOTPARALLEL: correlation-1400
correlation-1400: final-timing-tile-1400 final-timing-top-1400
	$(CORRELATION_PYTHON) scripts/correlation.py --commit "$(CORRELATION_COMMIT)" --run "$(CORRELATION_RUN)" \
	  --level kse_tile_1400 $(GRADE_TILE_OUT)/reports $(GRADE_TILE_OUT)/6_final.def \
	    $(GRADE_TILE_OUT)/6_final_slow.spef $(GRADE_SIGNOFF_TILE_DIR) \
	  --level kse_top_1400 $(GRADE_TOP_OUT)/reports $(GRADE_TOP_OUT)/6_final.def \
	    $(GRADE_TOP_OUT)/6_final.spef $(GRADE_SIGNOFF_TOP_DIR) \
	  --constraint-name kse_tile_1400 kse_tile_1400 --constraint-name kse_top_1400 kse_top_1400 \
	  --constraints $(GRADE_SIGNOFF_CONSTRAINTS) --out $(GRADE_CORRELATION_OUT)
