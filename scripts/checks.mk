# PROJECT CHECKS
# The targets that sign-off does not measure. Each reads what the flow has built and never
# starts the flow, so it runs on any database given to it, placed or final, and fails when
# that database is missing.
CHECK_OUT := build/checks
CHECK_THREADS ?= 2
CHECK_PYTHON ?= python3
CHECK_RC := $(PLATFORM_DIR)/setRC.tcl

TILE_OUT ?= build/kse_tile
TOP_OUT ?= build/kse_top
CHECK_SRAMS := fakeram_256x64 fakeram7_256x34
CHECK_TILE_LEF_FILES = $(LEF_FILES)
CHECK_TOP_LEF_FILES = $(LEF_FILES) $(foreach sram,$(CHECK_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef) $(TILE_OUT)/kse_tile.lef

# $(call check_libs,corner), the kit's cells of both flavours and the boundary driver
check_libs = $(call asap7_libs,LVT SLVT,$(1)) $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
CHECK_SRAM_LIBS = $(foreach sram,$(CHECK_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)

# The tile's fast view, until it exists, is its slow one.
CHECK_TILE_VIEW_slow = $(TILE_OUT)/kse_tile_ss.lib
CHECK_TILE_VIEW_fast = $(firstword $(wildcard $(TILE_OUT)/kse_tile_ff.lib) $(TILE_OUT)/kse_tile_ss.lib)
CHECK_TILE_VIEW_typ = $(TILE_OUT)/kse_tile_tt.lib

# $(call newest,folder,stages,extension): the latest stage of a level that exists
newest = $(firstword $(foreach stage,$(2),$(wildcard $(1)/$(stage).$(3))))
FINAL_STAGES := 6_final 5_route 4_cts
PLACED_STAGES := 6_final 5_route 4_cts 3_place 3_gpl

.PHONY: checks check-floorplan check-vt check-slices check-clocks check-flat check-faults check-unclocked-fault
checks: check-floorplan check-vt check-slices check-clocks check-flat

# FLOORPLAN AND SCAN
# make check-floorplan LEVEL=tile DEF=...; without LEVEL, both levels at placement.
# The top's chains run on through the tile's, whose DEF is TILE_DEF.
LEVEL ?=
DEF ?=
TILE_DEF ?= $(call newest,$(TILE_OUT),$(PLACED_STAGES),def)
floorplan_level = $(patsubst kse_%,%,$(1))
# $(call check_floorplan,level,def)
check_floorplan = $(CHECK_PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
  --flow $(or $(FLOORPLAN_FLOW),flow/kse_$(1)) $(if $(filter top,$(1)),--tile-def $(TILE_DEF)) \
  --lef $(if $(filter top,$(1)),$(CHECK_TOP_LEF_FILES),$(CHECK_TILE_LEF_FILES))

check-floorplan:
ifneq ($(LEVEL),)
	@$(call check_floorplan,$(call floorplan_level,$(LEVEL)),$(or $(DEF),build/kse_$(call floorplan_level,$(LEVEL))/3_place.def))
else
	@$(call check_floorplan,tile,$(TILE_OUT)/3_place.def)
	@$(call check_floorplan,top,$(TOP_OUT)/3_place.def)
endif

# VT MIX
# Netlists or DEF files, each of one level; by default the newest netlist of each level.
VT_INPUTS ?= $(call newest,$(TILE_OUT),6_final 3_place 1_synth,v) $(call newest,$(TOP_OUT),6_final 3_place 1_synth,v)

check-vt:
	@$(CHECK_PYTHON) scripts/check_vt.py $(or $(VT_INPUTS),build/kse_tile/6_final.v)

# SLICE SITES
# After detailed placement and on the final database, or on the DEF given.
SLICE_SITES ?= $(TILE_OUT)/slices.tsv
SLICE_DEFS ?= $(or $(DEF),$(TILE_OUT)/3_place.def $(wildcard $(TILE_OUT)/6_final.def))

check-slices:
	@status=0; for def in $(SLICE_DEFS); do \
	  $(CHECK_PYTHON) scripts/check_slices.py --def $$def --sites $(SLICE_SITES) || status=1; \
	done; exit $$status

# CLOCKS ACROSS THE HIERARCHY
# The newest database of each level with a clock tree, and its extracted parasitics where it
# is the final one.
CLOCK_TILE_DEF ?= $(call newest,$(TILE_OUT),$(FINAL_STAGES),def)
CLOCK_TOP_DEF ?= $(call newest,$(TOP_OUT),$(FINAL_STAGES),def)
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast typ
CLOCK_TILE_SDC_func ?= constraints/kse_tile.func.sdc
CLOCK_TILE_SDC_shift ?= constraints/kse_tile.shift.sdc
CLOCK_TOP_SDC_func ?= constraints/kse_top.func.sdc
CLOCK_TOP_SDC_shift ?= constraints/kse_top.shift.sdc
# $(call final_spef,def,corner): the corner's own extraction, or the one of every corner
final_spef = $(if $(filter %/6_final.def,$(1)),$(firstword $(wildcard $(patsubst %.def,%_$(2).spef,$(1)) \
  $(patsubst %.def,%.spef,$(1)))))

check-clocks:
	@$(CHECK_PYTHON) scripts/check_clocks.py --out $(CHECK_OUT)/clocks --rc $(CHECK_RC) \
	  --threads $(CHECK_THREADS) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	  --tile-def $(or $(CLOCK_TILE_DEF),$(TILE_OUT)/4_cts.def) --top-def $(or $(CLOCK_TOP_DEF),$(TOP_OUT)/4_cts.def) \
	  --tile-lef $(CHECK_TILE_LEF_FILES) --top-lef $(CHECK_TOP_LEF_FILES) \
	  $(foreach corner,slow fast typ,\
	    --tile-spef-$(corner) "$(call final_spef,$(CLOCK_TILE_DEF),$(corner))" \
	    --top-spef-$(corner) "$(call final_spef,$(CLOCK_TOP_DEF),$(corner))") \
	  --tile-libs-slow $(call check_libs,SS) --tile-libs-fast $(call check_libs,FF) --tile-libs-typ $(call check_libs,TT) \
	  --top-libs-slow $(call check_libs,SS) $(CHECK_SRAM_LIBS) $(CHECK_TILE_VIEW_slow) \
	  --top-libs-fast $(call check_libs,FF) $(CHECK_SRAM_LIBS) $(CHECK_TILE_VIEW_fast) \
	  --top-libs-typ $(call check_libs,TT) $(CHECK_SRAM_LIBS) $(CHECK_TILE_VIEW_typ) \
	  --tile-sdc-func $(CLOCK_TILE_SDC_func) --tile-sdc-shift $(CLOCK_TILE_SDC_shift) \
	  --top-sdc-func $(CLOCK_TOP_SDC_func) --top-sdc-shift $(CLOCK_TOP_SDC_shift)

# FLAT TIMING
# The final netlists with their extracted parasitics; before those exist, the placed
# netlists with parasitics estimated from their DEF. FLAT_TOP_OUT can name another folder of
# the top's layout, such as an ECO's.
FLAT_TOP_OUT ?= $(TOP_OUT)
FLAT_TILE_STAGE ?= $(basename $(notdir $(call newest,$(TILE_OUT),6_final 3_place,v)))
FLAT_TOP_STAGE ?= $(basename $(notdir $(call newest,$(FLAT_TOP_OUT),6_final 3_place,v)))
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= constraints/kse_top.func.sdc
FLAT_SDC_shift ?= constraints/kse_top.shift.sdc
# The levels' own constraints, which mark the clock nets where parasitics are estimated
FLAT_TILE_SDC ?= constraints/kse_tile.func.sdc
FLAT_TOP_SDC ?= constraints/kse_top.func.sdc
# $(call flat_level,level,folder,stage)
flat_level = --$(1)-netlist $(2)/$(3).v --$(1)-def $(2)/$(3).def \
  $(foreach corner,slow fast,--$(1)-spef-$(corner) "$(call final_spef,$(2)/$(3).def,$(corner))")

check-flat:
	@$(CHECK_PYTHON) scripts/check_flat.py --out $(CHECK_OUT)/flat --rc $(CHECK_RC) \
	  --threads $(CHECK_THREADS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  $(call flat_level,tile,$(TILE_OUT),$(or $(FLAT_TILE_STAGE),6_final)) \
	  $(call flat_level,top,$(FLAT_TOP_OUT),$(or $(FLAT_TOP_STAGE),6_final)) \
	  --tile-lef $(CHECK_TILE_LEF_FILES) --top-lef $(CHECK_TOP_LEF_FILES) \
	  --tile-sdc $(FLAT_TILE_SDC) --top-sdc $(FLAT_TOP_SDC) \
	  --libs-slow $(call check_libs,SS) $(CHECK_SRAM_LIBS) \
	  --libs-fast $(call check_libs,FF) $(CHECK_SRAM_LIBS) \
	  --sdc-func $(FLAT_SDC_func) --sdc-shift $(FLAT_SDC_shift)

# PLANTED FAULTS
# Each check is run on a copy of its input with one fault planted, and must fail on it.
FAULT_GROUPS ?= floorplan slices vt clocks flat
FAULT_TOP_DEF ?= $(TOP_OUT)/3_place.def

check-faults:
	@$(CHECK_PYTHON) scripts/check_faults.py --out $(CHECK_OUT)/faults --make "$(MAKE) --no-print-directory" \
	  --only $(FAULT_GROUPS) \
	  --tile-def $(or $(call newest,$(TILE_OUT),3_place 3_gpl,def),$(TILE_OUT)/3_place.def) \
	  --top-def $(FAULT_TOP_DEF) --tile-sites $(SLICE_SITES) \
	  --slice-def $(or $(call newest,$(TILE_OUT),6_final 3_place,def),$(TILE_OUT)/6_final.def) \
	  --tile-netlist $(or $(call newest,$(TILE_OUT),6_final 3_place,v),$(TILE_OUT)/6_final.v) \
	  --clock-tile-def $(or $(CLOCK_TILE_DEF),$(TILE_OUT)/4_cts.def)

# UNCLOCKED REGISTERS
# The layout sessions stop on any register without a rising clock edge. The check is
# seen to fail on the top's final layout under the shift constraints as read, with
# scan_en held at the port, and to pass once the constant is on the scan flops.
UNCLOCKED_SDC ?= constraints/kse_top.shift.sdc

# $(call check_unclocked,database,log)
define check_unclocked
mkdir -p $(dir $(2))
CHECK_ODB=$(1) CHECK_SDC=$(UNCLOCKED_SDC) CHECK_LEF_FILES="$(CHECK_TOP_LEF_FILES)" \
  CHECK_LIB_FILES="$(call check_libs,SS) $(CHECK_SRAM_LIBS) $(CHECK_TILE_VIEW_slow)" \
  $(call pnr_threads,scripts/check_unclocked.tcl,$(2),$(CHECK_THREADS)) > /dev/null
grep -q "unclocked fault: PASS" $(2)
endef

check-unclocked-fault: $(TOP_OUT)/6_final.odb
	$(call check_unclocked,$<,$(CHECK_OUT)/unclocked_fault.log)
