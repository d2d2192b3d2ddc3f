# CHECKS AND HAND-OFF OF A TOP ECO
# The project's own checks and simulations on the ECO's final layout, as signoff-own runs them
# on the signed-off top, and the hand-off built from the ECO's database. The checks read the
# ECO's folder and the tile's, never start the flow or the ECO, and stop on a missing input.
# Their results go to ECO_CHECK_OUT, so those of the signed-off top stay.
ECO_OUT ?= build/kse_top_run_counters
ECO_CHECK_OUT ?= build/checks_eco
ECO_SIM_OUT ?= $(ECO_CHECK_OUT)/sim

# The folder of the final layout that these targets read. A copy of it elsewhere is given
# here and never as ECO_OUT, which would point the ECO's own rules at the copy and rebuild it.
ECO_TOP_OUT ?= $(ECO_OUT)
ECO_TB_DIR ?= $(ECO_TOP_OUT)/src/tb

ECO_LAYOUT := $(addprefix $(ECO_TOP_OUT)/,6_final.odb 6_final.def 6_final.v 6_final.spef)
ECO_TILE_INPUTS := $(addprefix $(TILE_OUT)/,3_place.def 6_final.def 6_final.v 6_final_slow.spef 6_final_fast.spef \
  6_final_typ.spef kse_tile.lef kse_tile_ss.lib kse_tile_tt.lib kse_tile_ff.lib slices.tsv)
ECO_BENCHES := $(addprefix $(ECO_TB_DIR)/,kse_tb.sv kse_scan_check.sv kse_tile_scan_tb.sv kse_top_scan_tb.sv \
  kse_capture_check.sv kse_tile_capture_tb.sv kse_top_capture_tb.sv)

# $(call eco_need,files): every input must be there and not empty. The clock and flat checks
# would otherwise estimate the wires of a layout whose SPEF is missing.
eco_need = status=0; for input in $(1); do \
  if [ ! -s $$input ]; then echo "checks-eco: missing input $$input"; status=1; fi; \
  done; exit $$status

.PHONY: checks-eco checks-eco-layout checks-eco-sim check-faults-eco scan-shift-fault-eco handoff-eco
checks-eco: checks-eco-layout checks-eco-sim

# LAYOUT CHECKS
# The tile is not touched by the ECO, and its slice check runs as before. TOP_OUT is not
# passed on, since it would point the top's flow rules at the ECO's folder.
checks-eco-layout:
	@$(call eco_need,$(ECO_LAYOUT) $(ECO_TILE_INPUTS))
	@mkdir -p $(ECO_CHECK_OUT)
	$(MAKE) check-floorplan LEVEL=kse_top DEF=$(ECO_TOP_OUT)/6_final.def | tee $(ECO_CHECK_OUT)/floorplan.txt
	$(MAKE) check-vt VT_INPUTS="$(TILE_OUT)/6_final.v $(ECO_TOP_OUT)/6_final.v" | tee $(ECO_CHECK_OUT)/vt.txt
	$(MAKE) check-slices | tee $(ECO_CHECK_OUT)/slices.txt
	$(MAKE) check-clocks CHECK_OUT=$(ECO_CHECK_OUT) CLOCK_TOP_DEF=$(ECO_TOP_OUT)/6_final.def
	$(MAKE) check-flat CHECK_OUT=$(ECO_CHECK_OUT) FLAT_TOP_OUT=$(ECO_TOP_OUT)
	$(call check_unclocked,$(ECO_TOP_OUT)/6_final.odb,$(ECO_CHECK_OUT)/unclocked_fault.log)
	$(MAKE) check-faults-eco

# The floorplan check's planted faults, the top's on the ECO's final DEF, among them a chain
# whose synchronizer stage is moved to its end.
check-faults-eco:
	@$(call eco_need,$(ECO_TOP_OUT)/6_final.def)
	$(MAKE) check-faults FAULT_GROUPS=floorplan FAULT_TOP_DEF=$(ECO_TOP_OUT)/6_final.def CHECK_OUT=$(ECO_CHECK_OUT)

# SIMULATIONS
# The ECO's final netlist under its own patched benches. The chains are traced from that
# netlist, so a chain that the ECO lengthened is shifted at its new length.
ECO_SIM_SETTINGS = SIM_OUT=$(ECO_SIM_OUT) SIM_CACHE=$(ECO_SIM_OUT)/cache SIM_TB_DIR=$(ECO_TB_DIR) \
  FOURSTATE_TOP=$(ECO_TOP_OUT)/6_final.v FOURSTATE_TILE=$(TILE_OUT)/6_final.v \
  SCAN_TOP=$(ECO_TOP_OUT)/6_final.v SCAN_TILE=$(TILE_OUT)/6_final.v \
  CAPTURE_TOP=$(ECO_TOP_OUT)/6_final.v CAPTURE_TILE=$(TILE_OUT)/6_final.v

checks-eco-sim:
	@$(call eco_need,$(ECO_TOP_OUT)/6_final.v $(TILE_OUT)/6_final.v $(ECO_BENCHES))
	$(MAKE) fourstate $(ECO_SIM_SETTINGS)
	$(MAKE) scan-shift $(ECO_SIM_SETTINGS)
	$(MAKE) scan-shift-fault-eco
	$(MAKE) scan-capture $(ECO_SIM_SETTINGS)
	$(MAKE) scan-count $(ECO_SIM_SETTINGS) | tee $(ECO_SIM_OUT)/scan_count.txt

# BROKEN CHAIN
# A copy of the ECO's netlist in which the successor of the first scan flop that matches
# ECO_SCAN_FAULT_FLOP (by default a bit of a new run counter) shifts from that flop's scan
# input, as if the ECO had joined the chain at the wrong net. The trace of the copy must fail
# on that flop, and the shift of the copy with the intact netlist's lengths must fail.
ECO_SCAN_FAULT_FLOP ?= u_regs\.run_cycles_q
ECO_SCAN_FAULT := $(ECO_SIM_OUT)/scan_fault

scan-shift-fault-eco: SIM_CACHE := $(ECO_SIM_OUT)/cache
scan-shift-fault-eco:
	ls $(ECO_TOP_OUT)/6_final.v $(TILE_OUT)/6_final.v $(ECO_SIM_OUT)/scan_top/chains.hex $(ECO_SIM_OUT)/cells/asap7_cells.v > /dev/null
	mkdir -p $(ECO_SCAN_FAULT)
	python3 sim/netlist_fault.py $(ECO_TOP_OUT)/6_final.v $(ECO_SCAN_FAULT)/kse_top.v --module kse_top \
	  --flop '$(ECO_SCAN_FAULT_FLOP)' --through $(TILE_OUT)/6_final.v | tee $(ECO_SCAN_FAULT)/fault.txt
	if python3 sim/scan_chains.py --top kse_top --table $(ECO_SCAN_FAULT)/chains.hex --report $(ECO_SCAN_FAULT)/chains.txt \
	  $(ECO_SCAN_FAULT)/kse_top.v $(TILE_OUT)/6_final.v > $(ECO_SCAN_FAULT)/trace.log; \
	then echo "the chain trace passed a broken chain"; exit 1; fi
	flop=$$(sed -n 's/ ([0-9]* from .*) left out: .*//p' $(ECO_SCAN_FAULT)/fault.txt); \
	grep '^FAULT' $(ECO_SCAN_FAULT)/chains.txt | grep -F -m 1 "$$flop" \
	  || { cat $(ECO_SCAN_FAULT)/trace.log; echo "the chain trace failed, but not at the broken link"; exit 1; }
	printf '%s\n' $(ECO_SCAN_FAULT)/kse_top.v $(TILE_OUT)/6_final.v $(SIM_SRAM_MODELS) $(ECO_SIM_OUT)/cells/asap7_cells.v \
	  $(ECO_TB_DIR)/kse_scan_check.sv $(ECO_TB_DIR)/kse_top_scan_tb.sv > $(ECO_SCAN_FAULT)/files.f
	if ( $(call simulate,$(ECO_SCAN_FAULT)/files.f,kse_top_scan_tb,+chains=$(ECO_SIM_OUT)/scan_top/chains.hex,$(ECO_SCAN_FAULT)/run.log,SCAN PASS) ); \
	then echo "scan shift passed a broken chain"; exit 1; \
	else echo "the trace and the shift failed on the broken chain, as they must"; fi

# HAND-OFF
# The top's views, SDCs and copies from the ECO's folder into HANDOFF_OUT, with the tile's
# as before, then the model and constraint checks and their planted faults on them. The
# manifest names the ECO's files and its make targets.
ECO_HANDOFF_TARGET ?= eco-final
ECO_HANDOFF_GDS_TARGET ?= eco-gds
ECO_HANDOFF_SETTINGS = HANDOFF_TOP=$(ECO_TOP_OUT) HANDOFF_TOP_TARGET=$(ECO_HANDOFF_TARGET) \
  HANDOFF_TOP_GDS_TARGET=$(ECO_HANDOFF_GDS_TARGET)

handoff-eco:
	$(MAKE) handoff $(ECO_HANDOFF_SETTINGS)
	$(MAKE) check-model $(ECO_HANDOFF_SETTINGS)
	$(MAKE) check-model-fault $(ECO_HANDOFF_SETTINGS)
	$(MAKE) check-handoff-sdc $(ECO_HANDOFF_SETTINGS)
	$(MAKE) check-handoff-sdc-fault $(ECO_HANDOFF_SETTINGS)
