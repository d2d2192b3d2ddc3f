# CHECKS OF THE 1.4 GHZ GRADE
# The project's own checks and simulations on the grade's final layouts, as signoff-own
# runs them on the 1.2 GHz part, with the grade's constraints and benches. They read the
# grade's folders, never start its flow, and stop on a missing input. Each check is a
# target of its own, so make -k checks-1400 gives every verdict.
GRADE_CHECK_OUT ?= build/checks_1400
GRADE_SIM_OUT ?= $(GRADE_CHECK_OUT)/sim
GRADE_TB_DIR ?= $(CLEAR_SRC)/tb
GRADE_PERIOD_NS := 0.714

GRADE_TOP_LAYOUT := $(addprefix $(GRADE_TOP_OUT)/,6_final.odb 6_final.def 6_final.v 6_final.spef)
GRADE_TILE_LAYOUT := $(addprefix $(GRADE_TILE_OUT)/,3_place.def 6_final.def 6_final.v 6_final_slow.spef \
  6_final_fast.spef 6_final_typ.spef kse_tile.lef kse_tile_ss.lib kse_tile_tt.lib kse_tile_ff.lib slices.tsv)
GRADE_BENCHES := $(addprefix $(GRADE_TB_DIR)/,kse_tb.sv kse_scan_check.sv kse_tile_scan_tb.sv kse_top_scan_tb.sv \
  kse_capture_check.sv kse_tile_capture_tb.sv kse_top_capture_tb.sv)

# $(call grade_need,files): every input must be there and not empty.
grade_need = status=0; for input in $(1); do \
  if [ ! -s $$input ]; then echo "checks-1400: missing input $$input"; status=1; fi; \
  done; exit $$status

.PHONY: checks-1400 checks-1400-layout checks-1400-sim
checks-1400: checks-1400-layout checks-1400-sim check-pins-1400 check-pins-1400-fault sim-tile-1400 \
  check-spares-1400 check-spares-fault-1400 check-regions-1400

# One check at a time, since the timing sessions and simulations take two or three threads each.
.NOTPARALLEL: checks-1400 checks-1400-layout checks-1400-sim

# LAYOUT CHECKS
# TILE_OUT points the checks at the grade's tile. TOP_OUT is never passed on, since it would
# point the top's flow rules at the grade's folder; the top's layout is named by each check.
GRADE_CHECK_VARS = TILE_OUT=$(GRADE_TILE_OUT) CHECK_OUT=$(GRADE_CHECK_OUT)
GRADE_CLOCK_SDCS = CLOCK_TILE_SDC_func=constraints/kse_tile_1400.func.sdc \
  CLOCK_TILE_SDC_shift=constraints/kse_tile_1400.shift.sdc \
  CLOCK_TOP_SDC_func=constraints/kse_top_1400.func.sdc CLOCK_TOP_SDC_shift=constraints/kse_top_1400.shift.sdc
GRADE_FLAT_SDCS = FLAT_SDC_func=constraints/kse_top_1400.func.sdc FLAT_SDC_shift=constraints/kse_top_1400.shift.sdc \
  FLAT_TILE_SDC=constraints/kse_tile_1400.func.sdc FLAT_TOP_SDC=constraints/kse_top_1400.func.sdc

.PHONY: check-floorplan-1400 check-vt-1400 check-slices-1400 check-clocks-1400 check-flat-1400 \
  check-unclocked-1400 check-faults-1400
checks-1400-layout: check-floorplan-1400 check-vt-1400 check-slices-1400 check-clocks-1400 check-flat-1400 \
  check-unclocked-1400 check-faults-1400

check-floorplan-1400:
	@$(call grade_need,$(GRADE_TOP_LAYOUT) $(GRADE_TILE_LAYOUT))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-floorplan LEVEL=kse_tile DEF=$(GRADE_TILE_OUT)/6_final.def $(GRADE_CHECK_VARS) \
	  | tee $(GRADE_CHECK_OUT)/floorplan_tile.txt
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(GRADE_TOP_OUT)/6_final.def $(GRADE_CHECK_VARS) \
	  | tee $(GRADE_CHECK_OUT)/floorplan_top.txt

check-vt-1400:
	@$(call grade_need,$(GRADE_TILE_OUT)/6_final.v $(GRADE_TOP_OUT)/6_final.v)
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-vt VT_INPUTS="$(GRADE_TILE_OUT)/6_final.v $(GRADE_TOP_OUT)/6_final.v" | tee $(GRADE_CHECK_OUT)/vt.txt

check-slices-1400:
	@$(call grade_need,$(GRADE_TILE_LAYOUT))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-slices $(GRADE_CHECK_VARS) | tee $(GRADE_CHECK_OUT)/slices.txt

check-clocks-1400:
	@$(call grade_need,$(GRADE_TOP_LAYOUT) $(GRADE_TILE_LAYOUT))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-clocks $(GRADE_CHECK_VARS) CLOCK_TOP_DEF=$(GRADE_TOP_OUT)/6_final.def $(GRADE_CLOCK_SDCS) \
	  | tee $(GRADE_CHECK_OUT)/clocks.txt

check-flat-1400:
	@$(call grade_need,$(GRADE_TOP_LAYOUT) $(GRADE_TILE_LAYOUT))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-flat $(GRADE_CHECK_VARS) FLAT_TOP_OUT=$(GRADE_TOP_OUT) $(GRADE_FLAT_SDCS) \
	  | tee $(GRADE_CHECK_OUT)/flat.txt

check-unclocked-1400: TILE_OUT := $(GRADE_TILE_OUT)
check-unclocked-1400: UNCLOCKED_SDC := constraints/kse_top_1400.shift.sdc
check-unclocked-1400:
	@$(call grade_need,$(GRADE_TOP_LAYOUT) $(GRADE_TILE_LAYOUT))
	$(call check_unclocked,$(GRADE_TOP_OUT)/6_final.odb,$(GRADE_CHECK_OUT)/unclocked_fault.log)
	grep -h "registers without a rising clock edge" $(GRADE_CHECK_OUT)/unclocked_fault.log

# The floorplan check's planted faults: the tile's on its placed DEF, since utilization is
# judged before routing, and the top's on its final DEF.
check-faults-1400:
	@$(call grade_need,$(GRADE_TOP_LAYOUT) $(GRADE_TILE_LAYOUT))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(MAKE) check-faults FAULT_GROUPS=floorplan FAULT_TOP_DEF=$(GRADE_TOP_OUT)/6_final.def $(GRADE_CHECK_VARS) \
	  | tee $(GRADE_CHECK_OUT)/faults.txt

# SIMULATIONS
# The final netlists under the run-counters ECO's benches, which the grade's top shares.
# Netlists are simulated without the grade's macro, which only the RTL reads.
GRADE_SIM_SETTINGS = SIM_OUT=$(GRADE_SIM_OUT) SIM_CACHE=$(GRADE_SIM_OUT)/cache SIM_TB_DIR=$(GRADE_TB_DIR) \
  FOURSTATE_TOP=$(GRADE_TOP_OUT)/6_final.v FOURSTATE_TILE=$(GRADE_TILE_OUT)/6_final.v \
  SCAN_TOP=$(GRADE_TOP_OUT)/6_final.v SCAN_TILE=$(GRADE_TILE_OUT)/6_final.v \
  CAPTURE_TOP=$(GRADE_TOP_OUT)/6_final.v CAPTURE_TILE=$(GRADE_TILE_OUT)/6_final.v

.PHONY: fourstate-1400 scan-shift-1400 scan-shift-fault-1400 scan-capture-1400 scan-count-1400
checks-1400-sim: fourstate-1400 scan-shift-1400 scan-shift-fault-1400 scan-capture-1400 scan-count-1400

fourstate-1400:
	@$(call grade_need,$(GRADE_TOP_OUT)/6_final.v $(GRADE_TILE_OUT)/6_final.v $(GRADE_BENCHES))
	$(MAKE) fourstate $(GRADE_SIM_SETTINGS) FOURSTATE_PLUSARGS="+test=fourstate +period_ns=$(GRADE_PERIOD_NS)"

scan-shift-1400:
	@$(call grade_need,$(GRADE_TOP_OUT)/6_final.v $(GRADE_TILE_OUT)/6_final.v $(GRADE_BENCHES))
	$(MAKE) scan-shift $(GRADE_SIM_SETTINGS)

# The top's broken chain, as the ECO's checks plant it: a run counter bit's successor
# shifts from that bit's scan input. It reads the chain table of scan-shift-1400.
scan-shift-fault-1400: scan-shift-1400
	@$(call grade_need,$(GRADE_TOP_OUT)/6_final.v $(GRADE_TILE_OUT)/6_final.v $(GRADE_BENCHES))
	$(MAKE) scan-shift-fault-eco ECO_TOP_OUT=$(GRADE_TOP_OUT) ECO_SIM_OUT=$(GRADE_SIM_OUT) \
	  ECO_TB_DIR=$(GRADE_TB_DIR) TILE_OUT=$(GRADE_TILE_OUT)

scan-capture-1400:
	@$(call grade_need,$(GRADE_TOP_OUT)/6_final.v $(GRADE_TILE_OUT)/6_final.v $(GRADE_BENCHES))
	$(MAKE) scan-capture $(GRADE_SIM_SETTINGS)

scan-count-1400:
	@$(call grade_need,$(GRADE_TOP_OUT)/6_final.v $(GRADE_TILE_OUT)/6_final.v)
	@mkdir -p $(GRADE_SIM_OUT)
	$(MAKE) scan-count $(GRADE_SIM_SETTINGS) | tee $(GRADE_SIM_OUT)/scan_count.txt

# TILE BENCH AT 714 PS
# The tile's own bench on its RTL and on the grade's final netlist. The release runs of
# sign-off leave extra benches out, so it runs here. The bench reports the gap between
# its first rising edges, which must be the grade's period.
GRADE_TILE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kse_tile_1400.json'))['files']))")
GRADE_SIM_CELLS := $(GRADE_SIM_OUT)/cells/asap7_cells.v

.PHONY: sim-tile-1400
sim-tile-1400: SIM_CACHE := $(GRADE_SIM_OUT)/cache
sim-tile-1400:
	@$(call grade_need,$(GRADE_TILE_RTL) tb/kse_tile_tb.sv $(GRADE_TILE_OUT)/6_final.v)
	$(MAKE) $(GRADE_SIM_CELLS) SIM_OUT=$(GRADE_SIM_OUT)
	mkdir -p $(GRADE_SIM_OUT)/tile_rtl $(GRADE_SIM_OUT)/tile_final
	printf '%s\n' $(GRADE_TILE_RTL) $(GRADE_SIM_CELLS) tb/kse_tile_tb.sv > $(GRADE_SIM_OUT)/tile_rtl/files.f
	printf '%s\n' $(GRADE_TILE_OUT)/6_final.v $(GRADE_SIM_CELLS) tb/kse_tile_tb.sv > $(GRADE_SIM_OUT)/tile_final/files.f
	$(call simulate,$(GRADE_SIM_OUT)/tile_rtl/files.f,kse_tile_tb,+define+KSE_GRADE_1400 +period_ns=$(GRADE_PERIOD_NS),$(GRADE_SIM_OUT)/tile_rtl/run.log,BENCH PASS)
	$(call simulate,$(GRADE_SIM_OUT)/tile_final/files.f,kse_tile_tb,+period_ns=$(GRADE_PERIOD_NS),$(GRADE_SIM_OUT)/tile_final/run.log,BENCH PASS)
	for run in tile_rtl tile_final; do \
	  grep -q "^rising edges $(GRADE_PERIOD_NS) ns apart" $(GRADE_SIM_OUT)/$$run/run.log \
	    || { echo "$$run: the clock did not run at $(GRADE_PERIOD_NS) ns"; exit 1; }; \
	done

# PINS AGAINST RELEASE 1.2
# The grade drops in where the 1.2 GHz part stands, so every pin of its top keeps the
# name, layer, place, size, orientation and order along its edge of the 1.2 GHz top.
PINS_REFERENCE_DEF ?= $(TOP_OUT)/6_final.def
PINS_DEF ?= $(GRADE_TOP_OUT)/6_final.def

.PHONY: check-pins-1400 check-pins-1400-fault
check-pins-1400:
	@$(call grade_need,$(PINS_DEF) $(PINS_REFERENCE_DEF))
	@mkdir -p $(GRADE_CHECK_OUT)
	$(CHECK_PYTHON) scripts/check_pins.py --def $(PINS_DEF) --reference $(PINS_REFERENCE_DEF) \
	  | tee $(GRADE_CHECK_OUT)/pins.txt

# A copy of the grade's DEF with one force data pin moved three M4 tracks north must fail,
# on that pin.
PINS_FAULT_PIN ?= force_data[60]
PINS_FAULT_STEP ?= 144
PINS_FAULT := $(GRADE_CHECK_OUT)/pins_fault

check-pins-1400-fault:
	@$(call grade_need,$(PINS_DEF) $(PINS_REFERENCE_DEF))
	mkdir -p $(PINS_FAULT)
	awk -v pin='$(PINS_FAULT_PIN)' -v step=$(PINS_FAULT_STEP) \
	  '$$1 == "-" && $$2 == pin { found = 1 } \
	   found && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 += step; found = 0; moved++ } \
	   { print } END { exit moved != 1 }' $(PINS_DEF) > $(PINS_FAULT)/kse_top.def
	if $(CHECK_PYTHON) scripts/check_pins.py --def $(PINS_FAULT)/kse_top.def --reference $(PINS_REFERENCE_DEF) \
	  > $(PINS_FAULT)/check.log; then echo "the pin check passed a moved pin"; exit 1; fi
	grep -F '$(PINS_FAULT_PIN):' $(PINS_FAULT)/check.log \
	  || { echo "the pin check failed, but not on $(PINS_FAULT_PIN)"; exit 1; }
	echo "the pin check failed on the moved pin, as it must"
