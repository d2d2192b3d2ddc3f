include tools/sim.mk

SIM_OUT := build/sim
SIM_SRAM_MODELS := sim/models/fakeram_256x64.v sim/models/fakeram7_256x34.v

# CELL MODELS
# The kit gives functional models for its RVT cells only. The LVT and SLVT cells behave alike,
# so each model is copied under their names into the build folder.
SIM_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_CELLS := $(SIM_OUT)/cells/asap7_cells.v

$(SIM_CELLS): $(SIM_KIT_MODELS)
	mkdir -p $(@D)
	test -n "$(filter %_SEQ_RVT_TT_220101.v,$^)"
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# The runs below take the netlists as they stand in the build folder and never rebuild them, so
# that they can run beside the layout flow.

# FOUR-STATE RUN OF THE NETLISTS
# From an all-unknown start, a core reset alone must bring every control output to a known
# level, and a short sum must then come out bit for bit.
FOURSTATE_TOP ?= build/kse_top/1_synth.v
FOURSTATE_TILE ?= build/kse_tile/1_synth.v

# $(call fourstate_run,top netlist,folder)
define fourstate_run
ls $(FOURSTATE_TOP) $(FOURSTATE_TILE) > /dev/null
mkdir -p $(2)
printf '%s\n' $(1) $(FOURSTATE_TILE) $(SIM_SRAM_MODELS) $(SIM_CELLS) tb/kse_tb.sv > $(2)/files.f
endef

.PHONY: fourstate
fourstate: $(SIM_CELLS)
	$(call fourstate_run,$(FOURSTATE_TOP),$(SIM_OUT)/fourstate)
	$(call simulate,$(SIM_OUT)/fourstate/files.f,kse_tb,+test=fourstate,$(SIM_OUT)/fourstate/run.log,BENCH PASS)

# the same run on the final netlists of both levels
.PHONY: fourstate-final
fourstate-final:
	$(MAKE) fourstate FOURSTATE_TOP=build/kse_top/6_final.v FOURSTATE_TILE=build/kse_tile/6_final.v

# The same run on a copy of the top netlist in which u_axi_slave.bvalid_q never resets must fail.
.PHONY: fourstate-fault
fourstate-fault: $(SIM_CELLS)
	$(call fourstate_run,$(SIM_OUT)/fourstate_fault/kse_top.v,$(SIM_OUT)/fourstate_fault)
	python3 sim/netlist_fault.py $(FOURSTATE_TOP) $(SIM_OUT)/fourstate_fault/kse_top.v \
	  --module kse_top --hold u_axi_slave.bvalid_q
	if ( $(call simulate,$(SIM_OUT)/fourstate_fault/files.f,kse_tb,+test=fourstate,$(SIM_OUT)/fourstate_fault/run.log,BENCH PASS) ); \
	then echo "four-state run passed a register that never resets"; exit 1; \
	else echo "four-state run failed on the faulty copy, as it must"; fi

# SCAN SHIFT
# Each chain is traced in the netlist, from its scan input through every scan flop to its scan
# output, and then shifted in shift mode from an all-unknown start. Until a level's final
# netlist exists, its placed one stands in.
SCAN_TOP ?= $(firstword $(wildcard build/kse_top/6_final.v) build/kse_top/3_place.v)
SCAN_TILE ?= $(firstword $(wildcard build/kse_tile/6_final.v) build/kse_tile/3_place.v)

# $(call scan_shift,top module,netlists,bench,folder)
define scan_shift
ls $(2) > /dev/null
mkdir -p $(4)
python3 sim/scan_chains.py --top $(1) --table $(4)/chains.hex --report $(4)/chains.txt $(2) \
  > $(4)/trace.log || { cat $(4)/trace.log; exit 1; }
head -n 1 $(4)/chains.txt
printf '%s\n' $(2) $(SIM_SRAM_MODELS) $(SIM_CELLS) tb/kse_scan_check.sv tb/$(3).sv > $(4)/files.f
$(call simulate,$(4)/files.f,$(3),+chains=$(4)/chains.hex,$(4)/run.log,SCAN PASS)
endef

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-fault
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SIM_CELLS)
	$(call scan_shift,kse_tile,$(SCAN_TILE),kse_tile_scan_tb,$(SIM_OUT)/scan_tile)

scan-shift-top: $(SIM_CELLS)
	$(call scan_shift,kse_top,$(SCAN_TOP) $(SCAN_TILE),kse_top_scan_tb,$(SIM_OUT)/scan_top)

# A copy of the tile with the 100th flop of chain 0 left out must fail the shift, which runs
# with the lengths of the intact tile.
scan-shift-fault: scan-shift-tile
	mkdir -p $(SIM_OUT)/scan_fault
	python3 sim/netlist_fault.py $(SCAN_TILE) $(SIM_OUT)/scan_fault/kse_tile.v \
	  --module kse_tile --bypass 'scan_in[0]' --position 100
	printf '%s\n' $(SIM_OUT)/scan_fault/kse_tile.v $(SIM_CELLS) tb/kse_scan_check.sv tb/kse_tile_scan_tb.sv \
	  > $(SIM_OUT)/scan_fault/files.f
	if ( $(call simulate,$(SIM_OUT)/scan_fault/files.f,kse_tile_scan_tb,+chains=$(SIM_OUT)/scan_tile/chains.hex,$(SIM_OUT)/scan_fault/run.log,SCAN PASS) ); \
	then echo "scan shift passed a broken chain"; exit 1; \
	else echo "scan shift failed on the broken chain, as it must"; fi
