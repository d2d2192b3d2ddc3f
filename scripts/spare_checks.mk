# SPARE CELLS OF THE 1.4 GHZ GRADE
# The spare clusters that the layout flow places at both grade levels, checked on each
# level's final DEF against the tables that the flow writes beside it, and the top's
# utilization by region. The targets read the folders named here and never start the flow,
# so an ECO level can be checked by naming its folder (SPARE_TOP_OUT=...).
SPARE_TILE_OUT ?= build/kse_tile_1400
SPARE_TOP_OUT ?= build/kse_top_1400
SPARE_TILE_DEF ?= $(SPARE_TILE_OUT)/6_final.def
SPARE_TOP_DEF ?= $(SPARE_TOP_OUT)/6_final.def
SPARE_TILE_TABLES ?= $(SPARE_TILE_OUT)
SPARE_TOP_TABLES ?= $(SPARE_TOP_OUT)
SPARE_CHECK_OUT ?= build/checks_1400
SPARE_THREADS ?= 1

SPARE_TILE_KINDS ?= INV BUF BUF4 NAND2 NOR2 AOI21 OAI21 XOR2 SDFH ICG TIEHI TIELO
SPARE_TOP_KINDS ?= $(SPARE_TILE_KINDS) HB
SPARE_TILE_LEF_FILES = $(LEF_FILES)
SPARE_TOP_LEF_FILES = $(LEF_FILES) $(foreach sram,$(CHECK_SRAMS),$(ASAP7_LEF_DIR)/$(sram).lef) \
  $(SPARE_TILE_OUT)/kse_tile.lef

SPARE_TILE_INPUTS = $(SPARE_TILE_DEF) $(addprefix $(SPARE_TILE_TABLES)/,spares.tsv spare_clusters.tsv)
SPARE_TOP_INPUTS = $(SPARE_TOP_DEF) $(addprefix $(SPARE_TOP_TABLES)/,spares.tsv spare_clusters.tsv) \
  $(SPARE_TILE_OUT)/kse_tile.lef

# $(call spare_need,files): every input must be there and not empty.
spare_need = status=0; for input in $(1); do \
  if [ ! -s $$input ]; then echo "spare checks: missing input $$input"; status=1; fi; \
  done; exit $$status

# $(call spare_tables,tables folder)
spare_tables = --spares $(1)/spares.tsv --clusters $(1)/spare_clusters.tsv
# $(call check_tile_spares,def,report) and $(call check_top_spares,def,report)
check_tile_spares = $(CHECK_PYTHON) scripts/check_spares.py --def $(1) --lef $(SPARE_TILE_LEF_FILES) \
  $(call spare_tables,$(SPARE_TILE_TABLES)) --kinds $(SPARE_TILE_KINDS) --report $(2)
check_top_spares = $(CHECK_PYTHON) scripts/check_spares.py --def $(1) --lef $(SPARE_TOP_LEF_FILES) \
  $(call spare_tables,$(SPARE_TOP_TABLES)) --kinds $(SPARE_TOP_KINDS) --report $(2)

.PHONY: check-spares-1400 check-spares-fault-1400 check-regions-1400

# SPARE CLUSTERS
# Both levels are checked before the verdict, so that one run gives both reports.
check-spares-1400:
	@$(call spare_need,$(SPARE_TILE_INPUTS) $(SPARE_TOP_INPUTS))
	@mkdir -p $(SPARE_CHECK_OUT)
	status=0; \
	$(call check_tile_spares,$(SPARE_TILE_DEF),$(SPARE_CHECK_OUT)/spares_tile.txt) || status=1; \
	$(call check_top_spares,$(SPARE_TOP_DEF),$(SPARE_CHECK_OUT)/spares_top.txt) || status=1; \
	exit $$status

# PLANTED FAULTS
# A copy of each level's final DEF with one spare removed (its component and its pins on
# the nets), and one with a spare input taken off its tie net. The check must fail on
# each, with the line that names the planted spare, which the planting step writes to
# the copy's .expect file.
SPARE_FAULT_OUT ?= $(SPARE_CHECK_OUT)/spares_fault

# $(call spare_fault,level,fault), the level being tile or top
spare_level = $(if $(filter top,$(1)),TOP,TILE)
define spare_fault
$(CHECK_PYTHON) scripts/check_spares.py --plant $(2) --out $(SPARE_FAULT_OUT)/$(1)_$(2).def \
  --def $(SPARE_$(call spare_level,$(1))_DEF) --lef $(SPARE_$(call spare_level,$(1))_LEF_FILES) \
  $(call spare_tables,$(SPARE_$(call spare_level,$(1))_TABLES))
if $(call check_$(1)_spares,$(SPARE_FAULT_OUT)/$(1)_$(2).def,$(SPARE_FAULT_OUT)/$(1)_$(2).txt) > /dev/null; then \
  echo "$(1) $(2): the spare check passed the planted fault"; exit 1; fi
grep -F -f $(SPARE_FAULT_OUT)/$(1)_$(2).def.expect $(SPARE_FAULT_OUT)/$(1)_$(2).txt \
  || { echo "$(1) $(2): the spare check failed, but not on the planted spare"; exit 1; }
echo "$(1) $(2): the spare check fails on the planted spare, as it must"
endef

check-spares-fault-1400:
	@$(call spare_need,$(SPARE_TILE_INPUTS) $(SPARE_TOP_INPUTS))
	@mkdir -p $(SPARE_FAULT_OUT)
	$(call spare_fault,top,remove)
	$(call spare_fault,top,float)
	$(call spare_fault,tile,remove)
	$(call spare_fault,tile,float)

# REGION UTILIZATION
# The top's placed and final databases, each in a layout session of its own, through the
# report that the placement step writes. Each report must hold a row for every region.
# $(call spare_regions,stage,report name)
define spare_regions
rm -f $(SPARE_CHECK_OUT)/$(2).txt
REGIONS_ODB=$(SPARE_TOP_OUT)/$(1).odb REGIONS_REPORT=$(SPARE_CHECK_OUT)/$(2).txt \
  $(call pnr_threads,scripts/spare_regions.tcl,$(SPARE_CHECK_OUT)/$(2).log,$(SPARE_THREADS)) > /dev/null
grep -h "^regions:" $(SPARE_CHECK_OUT)/$(2).log
for region in west_cap spine_band east_cap; do \
  grep -Eq "^$$region +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9]+$$" $(SPARE_CHECK_OUT)/$(2).txt \
    || { echo "$(2): no row for $$region"; exit 1; }; \
done
cat $(SPARE_CHECK_OUT)/$(2).txt
endef

check-regions-1400:
	@$(call spare_need,$(SPARE_TOP_OUT)/3_place.odb $(SPARE_TOP_OUT)/6_final.odb)
	@mkdir -p $(SPARE_CHECK_OUT)
	$(call spare_regions,3_place,regions_place)
	$(call spare_regions,6_final,regions_final)
