# PATH AND REPAIR ANALYSIS
# Read-only sessions on the databases of TILE_OUT and TOP_OUT, so the same targets serve
# any build folder. Results go to ANALYSIS_OUT.
TILE_OUT ?= build/kse_tile
TOP_OUT ?= build/kse_top
ANALYSIS_OUT ?= build/analysis
ANALYSIS_PYTHON ?= python3
ANALYSIS_THREADS ?= 3
ANALYSIS_JOBS ?= 1
# Sessions to run, such as kse_top_func_slow; by default all eight. ANALYSIS_FLAGS takes
# --tables-only to write the tables from the sessions already run.
ANALYSIS_SESSIONS ?=
ANALYSIS_FLAGS ?=

.PHONY: worst-paths repair-counts

# WORST PATHS
# Setup at SS and hold at FF, each mode, one corner a session. The top is timed flat
# with its own extraction at every corner and the tile's of the corner. A flat session
# of the top takes about 5.5 minutes and up to 4.8 GB.
worst-paths:
	$(ANALYSIS_PYTHON) scripts/worst_paths.py --out $(ANALYSIS_OUT)/worst_paths \
	  --threads $(ANALYSIS_THREADS) --jobs $(ANALYSIS_JOBS) $(if $(ANALYSIS_SESSIONS),--only $(ANALYSIS_SESSIONS)) $(ANALYSIS_FLAGS) \
	  --tile-netlist $(TILE_OUT)/6_final.v --top-netlist $(TOP_OUT)/6_final.v \
	  --tile-spef-slow $(TILE_OUT)/6_final_slow.spef --tile-spef-fast $(TILE_OUT)/6_final_fast.spef \
	  --top-spef $(TOP_OUT)/6_final.spef \
	  --libs-slow $(call check_libs,SS) --libs-fast $(call check_libs,FF) --sram-libs $(CHECK_SRAM_LIBS) \
	  --tile-sdc-func constraints/kse_tile.func.sdc --tile-sdc-shift constraints/kse_tile.shift.sdc \
	  --top-sdc-func constraints/kse_top.func.sdc --top-sdc-shift constraints/kse_top.shift.sdc

# INSERTED CELLS
# One session a stage database, since a session holds one, from the floorplan on so that
# the placement's own insertions count. The last stage also lists the loads of every hold
# buffer and the driver of every scan input. The SLVT tables read the functional setup
# sessions of worst-paths, which must have run.
REPAIR_DUMPS := $(ANALYSIS_OUT)/repair
REPAIR_TILE_STAGES ?= 2_floorplan 3_gpl 3_place 4_cts 5_route 6_fill 6_final
REPAIR_TOP_STAGES ?= 2_floorplan 3_place 4_cts 5_route 5_shift 6_fill 6_final
# $(call repair_session,level,folder,stage,nets)
repair_session = REPAIR_DB=$(2)/$(3).odb REPAIR_OUT=$(REPAIR_DUMPS)/$(1).$(3) REPAIR_NETS=$(4) \
  $(call pnr_threads,scripts/repair_counts.tcl,$(REPAIR_DUMPS)/$(1).$(3).log,1) > /dev/null

repair-counts:
	mkdir -p $(REPAIR_DUMPS)
	$(foreach stage,$(REPAIR_TILE_STAGES),$(call repair_session,kse_tile,$(TILE_OUT),$(stage),$(if $(filter $(lastword $(REPAIR_TILE_STAGES)),$(stage)),1,0)) &&) true
	$(foreach stage,$(REPAIR_TOP_STAGES),$(call repair_session,kse_top,$(TOP_OUT),$(stage),$(if $(filter $(lastword $(REPAIR_TOP_STAGES)),$(stage)),1,0)) &&) true
	$(ANALYSIS_PYTHON) scripts/repair_counts.py --dumps $(REPAIR_DUMPS) --out $(ANALYSIS_OUT)/repair_counts.rst \
	  --kse-tile-stages $(REPAIR_TILE_STAGES) --kse-top-stages $(REPAIR_TOP_STAGES) \
	  --kse-tile-slack $(ANALYSIS_OUT)/worst_paths/kse_tile_func_slow.tsv \
	  --kse-top-slack $(ANALYSIS_OUT)/worst_paths/kse_top_func_slow.tsv

# PARTICLE PORT HOLD
# The hold buffers on each particle input's worst hold path and its hold slack at FF and SS,
# with and without those buffers. One session a corner on the top's final DEF with the
# extraction and constraints of its sign-off, whose reference register and port slacks the
# figures must match.
SIGNOFF_TOP_DIR ?= build/signoff_top
PARTICLE_OUT ?= $(ANALYSIS_OUT)/particle_hold
PARTICLE_TIMER ?= openroad
PARTICLE_JOBS ?= 2

.PHONY: particle-hold
particle-hold:
	$(ANALYSIS_PYTHON) scripts/particle_hold.py --out $(PARTICLE_OUT) --timer $(PARTICLE_TIMER) --jobs $(PARTICLE_JOBS) \
	  --layout $(TOP_OUT)/6_final.def --lefs $(CHECK_TOP_LEF_FILES) \
	  --libs-fast $(call check_libs,FF) $(CHECK_SRAM_LIBS) --libs-slow $(call check_libs,SS) $(CHECK_SRAM_LIBS) \
	  --tile-lib-fast $(TILE_OUT)/kse_tile_ff.lib --tile-lib-slow $(TILE_OUT)/kse_tile_ss.lib \
	  --sdc constraints/kse_top.func.sdc --signoff $(SIGNOFF_TOP_DIR)
