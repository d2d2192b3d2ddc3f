# FINAL TIMING AGAINST SIGN-OFF
# The router times each level's final layout on the parasitics that the flow extracted,
# one session for every mode and corner, and correlation.py sets the figures beside those
# of the sign-off folders. Nothing here runs sign-off.
FINAL_TIMING_SCRIPT := flow/lib/final_timing.tcl
FINAL_TIMING_MODES := func shift
FINAL_TIMING_CORNERS := ss tt ff
FINAL_TIMING_THREADS ?= 2
FINAL_TIMING_JOBS ?= 3
CORRELATION_PYTHON ?= python3
# The table is written into the build folder, so that a release leaves its checkout clean, and
# correlation-table copies it into runs/ for a commit.
CORRELATION_OUT ?= build/correlation/correlation_table.rst
CORRELATION_RECORD := runs/correlation_table.rst
# Named in the table, and both must be given (such as CORRELATION_COMMIT=abc1234 CORRELATION_RUN="make signoff of abc1234").
CORRELATION_COMMIT ?=
CORRELATION_RUN ?=
SIGNOFF_TILE_DIR ?= build/signoff_tile
SIGNOFF_TOP_DIR ?= build/signoff_top
# An ECO of the top joins the table as a third level when its build folder is given. Its
# sessions read the top's constraints and views, and its rows carry its sign-off's name.
CORRELATION_ECO_OUT ?=
CORRELATION_ECO_LEVEL ?= kse_top_run_counters
CORRELATION_ECO_SIGNOFF ?= build/signoff_run_counters
CORRELATION_ECO_SPEF = $(CORRELATION_ECO_OUT)/6_final.spef

# LIBRARIES BY LEVEL AND CORNER
TOP_TILE_LIB_TYP ?= $(TILE_OUT)/kse_tile_tt.lib
final_timing_srams = $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)
final_timing_libs_kse_tile_ss = $(TILE_SLOW_LIB_FILES)
final_timing_libs_kse_tile_tt = $(TILE_TYP_LIB_FILES)
final_timing_libs_kse_tile_ff = $(TILE_FAST_LIB_FILES)
final_timing_libs_kse_top_ss = $(TOP_LIB_FILES)
final_timing_libs_kse_top_tt = $(call tile_corner_libs,TT) $(final_timing_srams) $(TOP_TILE_LIB_TYP)
final_timing_libs_kse_top_ff = $(TOP_FAST_LIB_FILES)

# $(call final_timing_table,folder,mode,corner)
final_timing_table = $(1)/reports/6_timing_$(2)_$(3).tsv
# $(call final_timing_tables,folder)
final_timing_tables = $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(FINAL_TIMING_CORNERS),\
  $(call final_timing_table,$(1),$(mode),$(corner))))

# SESSIONS
# $(call final_timing,level,folder,parasitics,mode,corner,design); the top also reads the tile's
# views. The design, whose constraints and libraries are read, is the level unless given.
define final_timing
$(call final_timing_table,$(2),$(4),$(5)): $(2)/6_final.odb $(3) constraints/$(or $(6),$(1)).$(4).sdc \
  $(filter $(TILE_OUT)/%,$(final_timing_libs_$(or $(6),$(1))_$(5))) $(FINAL_TIMING_SCRIPT) flow/lib/common.tcl flow/lib/scan_enable.tcl
	mkdir -p $$(@D)
	RESULTS_DIR=$(2) LIB_FILES="$$(strip $$(final_timing_libs_$(or $(6),$(1))_$(5)))" SDC_FILE=constraints/$(or $(6),$(1)).$(4).sdc \
	  TIMING_LEVEL=$(1) TIMING_MODE=$(4) TIMING_CORNER=$(subst f,F,$(subst t,T,$(subst s,S,$(5)))) \
	  TIMING_SPEF=$(3) TIMING_TABLE=$$@ \
	  $$(call pnr_threads,$(FINAL_TIMING_SCRIPT),$(2)/reports/6_timing_$(4)_$(5).log,$(FINAL_TIMING_THREADS)) > /dev/null
endef
$(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(FINAL_TIMING_CORNERS),\
  $(eval $(call final_timing,kse_tile,$(TILE_OUT),$(TILE_OUT)/6_final_slow.spef,$(mode),$(corner)))\
  $(eval $(call final_timing,kse_top,$(TOP_OUT),$(TOP_OUT)/6_final.spef,$(mode),$(corner)))\
  $(if $(CORRELATION_ECO_OUT),$(eval $(call final_timing,$(CORRELATION_ECO_LEVEL),$(CORRELATION_ECO_OUT),$(CORRELATION_ECO_SPEF),$(mode),$(corner),kse_top)))))

# The six sessions of a level run side by side, each on its own threads.
.PHONY: final-timing-tile final-timing-top final-timing-eco correlation correlation-table
final-timing-tile:
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) $(call final_timing_tables,$(TILE_OUT))

final-timing-top:
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) $(call final_timing_tables,$(TOP_OUT))

final-timing-eco:
	test -n "$(CORRELATION_ECO_OUT)"
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) $(call final_timing_tables,$(CORRELATION_ECO_OUT))

# TABLE
.NOTPARALLEL: correlation
correlation: final-timing-tile final-timing-top $(if $(CORRELATION_ECO_OUT),final-timing-eco)
	$(CORRELATION_PYTHON) scripts/correlation.py --commit "$(CORRELATION_COMMIT)" --run "$(CORRELATION_RUN)" \
	  --level kse_tile $(TILE_OUT)/reports $(TILE_OUT)/6_final.def $(TILE_OUT)/6_final_slow.spef $(SIGNOFF_TILE_DIR) \
	  --level kse_top $(TOP_OUT)/reports $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.spef $(SIGNOFF_TOP_DIR) \
	  $(if $(CORRELATION_ECO_OUT),--level $(CORRELATION_ECO_LEVEL) $(CORRELATION_ECO_OUT)/reports \
	    $(CORRELATION_ECO_OUT)/6_final.def $(CORRELATION_ECO_SPEF) $(CORRELATION_ECO_SIGNOFF)) \
	  --constraints constraints --out $(CORRELATION_OUT)

correlation-table: $(CORRELATION_OUT)
	cp $< $(CORRELATION_RECORD)
