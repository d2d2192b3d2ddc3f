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
# that they can run beside the layout flow. SIM_TB_DIR names the copy of the benches that the
# top was built with, by default the run-counters copy of the 1.2 GHz top.
SIM_TB_DIR ?= $(ECO_SRC)/tb

# FOUR-STATE RUN OF THE NETLISTS
# From an all-unknown start, a core reset alone must bring every control output to a known
# level, and a short sum must then come out bit for bit.
FOURSTATE_TOP ?= build/kse_top/1_synth.v
FOURSTATE_TILE ?= build/kse_tile/1_synth.v
FOURSTATE_PLUSARGS ?= +test=fourstate

# $(call fourstate_run,top netlist,folder)
define fourstate_run
ls $(FOURSTATE_TOP) $(FOURSTATE_TILE) > /dev/null
mkdir -p $(2)
printf '%s\n' $(1) $(FOURSTATE_TILE) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(SIM_TB_DIR)/kse_tb.sv > $(2)/files.f
endef

.PHONY: fourstate
fourstate: $(SIM_CELLS)
	$(call fourstate_run,$(FOURSTATE_TOP),$(SIM_OUT)/fourstate)
	$(call simulate,$(SIM_OUT)/fourstate/files.f,kse_tb,$(FOURSTATE_PLUSARGS),$(SIM_OUT)/fourstate/run.log,BENCH PASS)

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
printf '%s\n' $(2) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(SIM_TB_DIR)/kse_scan_check.sv $(SIM_TB_DIR)/$(3).sv > $(4)/files.f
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

# SCAN CAPTURE
# Every chain is loaded in shift mode, clocked once with scan_en low and test_mode high, and
# shifted out. The expected capture of each flop comes from an evaluation of the same netlist
# with the cells' Liberty functions, from the loaded state and the held inputs, and never from
# the simulation. Bits that depend on a memory's read data are unknown there and are masked.
CAPTURE_TOP ?= build/kse_top/6_final.v
CAPTURE_TILE ?= build/kse_tile/6_final.v
CAPTURE_SEED ?= 1
CAPTURE_TILE_INPUTS := rst_n bcast_valid bcast_op bcast_select bcast_lane bcast_data
CAPTURE_TOP_INPUTS := core_rst_n axi_rst_n particle_valid particle_data force_ready s_axi_awaddr \
  s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready

# $(call capture_tables,top module,netlists,inputs,folder)
define capture_tables
ls $(2) > /dev/null
mkdir -p $(4)
python3 sim/scan_capture.py --top $(1) --liberty $(LIB_FILES) --inputs "$(3)" --seed $(CAPTURE_SEED) \
  --out $(4) $(2) > $(4)/tables.log || { cat $(4)/tables.log; exit 1; }
head -n 3 $(4)/tables.log
endef

# $(call capture_files,netlists,bench,file list)
capture_files = printf '%s\n' $(1) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(SIM_TB_DIR)/kse_capture_check.sv $(SIM_TB_DIR)/$(2).sv > $(3)

# $(call capture_fault,name,netlist fault options,module,netlists after the faulty one,bench,tables)
define capture_fault
python3 sim/netlist_fault.py $(if $(filter kse_top,$(3)),$(CAPTURE_TOP),$(CAPTURE_TILE)) \
  $(SIM_OUT)/capture_fault/$(1).v --module $(3) $(2)
$(call capture_files,$(SIM_OUT)/capture_fault/$(1).v $(4),$(5),$(SIM_OUT)/capture_fault/$(1).f)
if ( $(call simulate,$(SIM_OUT)/capture_fault/$(1).f,$(5),+capture=$(6),$(SIM_OUT)/capture_fault/$(1).log,CAPTURE PASS) ); \
then echo "scan capture passed the fault $(1)"; exit 1; \
else echo "scan capture failed on the fault $(1), as it must"; fi
endef

.PHONY: scan-capture scan-capture-tile scan-capture-top scan-capture-fault
scan-capture: scan-capture-tile scan-capture-top

scan-capture-tile: $(SIM_CELLS)
	$(call capture_tables,kse_tile,$(CAPTURE_TILE),$(CAPTURE_TILE_INPUTS),$(SIM_OUT)/capture_tile)
	$(call capture_files,$(CAPTURE_TILE),kse_tile_capture_tb,$(SIM_OUT)/capture_tile/files.f)
	$(call simulate,$(SIM_OUT)/capture_tile/files.f,kse_tile_capture_tb,+capture=$(SIM_OUT)/capture_tile,$(SIM_OUT)/capture_tile/run.log,CAPTURE PASS)

scan-capture-top: $(SIM_CELLS)
	$(call capture_tables,kse_top,$(CAPTURE_TOP) $(CAPTURE_TILE),$(CAPTURE_TOP_INPUTS),$(SIM_OUT)/capture_top)
	$(call capture_files,$(CAPTURE_TOP) $(CAPTURE_TILE),kse_top_capture_tb,$(SIM_OUT)/capture_top/files.f)
	$(call simulate,$(SIM_OUT)/capture_top/files.f,kse_top_capture_tb,+capture=$(SIM_OUT)/capture_top,$(SIM_OUT)/capture_top/run.log,CAPTURE PASS)

# Each faulty copy runs against the tables of the intact netlist and must fail: a register's D
# pin tied low, an input of the cell in front of another register's D tied high, the same at a
# spine sum bit of the top, and a tile chain with its 300th flop left out.
scan-capture-fault: scan-capture-tile scan-capture-top
	mkdir -p $(SIM_OUT)/capture_fault
	$(call capture_fault,tile_data_pin,--tie 'g_lane[0].u_lane.im_acc_q[20]$$_SDFF_PP0_' D 0,kse_tile,,kse_tile_capture_tb,$(SIM_OUT)/capture_tile)
	$(call capture_fault,tile_fanin,--tie 'g_lane[1].u_lane.re_acc_q[30]$$_SDFF_PP0_' D 1 --fanin,kse_tile,,kse_tile_capture_tb,$(SIM_OUT)/capture_tile)
	$(call capture_fault,tile_chain,--bypass 'scan_in[1]' --position 300,kse_tile,,kse_tile_capture_tb,$(SIM_OUT)/capture_tile)
	$(call capture_fault,top_fanin,--tie 'u_spine_2.sum_x_q[20]$$_DFF_P_' D 0 --fanin,kse_top,$(CAPTURE_TILE),kse_top_capture_tb,$(SIM_OUT)/capture_top)

# FULL-SCAN FIGURE
# Registers on chains over all registers of each level's final netlist, with every register
# off a chain named. The synchronizers and the divider are listed with their places.
.PHONY: scan-count
scan-count:
	ls $(CAPTURE_TILE) $(CAPTURE_TOP) > /dev/null
	python3 sim/scan_count.py --top kse_tile $(CAPTURE_TILE)
	python3 sim/scan_count.py --top kse_top --show 'u_sync_|u_clock_div' $(CAPTURE_TOP) $(CAPTURE_TILE)

# PORT RELEASE AFTER RESET
# The two release runs of the top bench on the RTL, from a random start of kse_top's registers
# because the four-state power-up leaves the AXI domain unknown. A copy of the RTL in which
# particle_ready is high while its unit is in reset, and one in which force_valid is high in the
# unit's last reset cycle, must fail both runs on the release check.
RELEASE_RUNS := release_core_first:8 release_axi_first:9
RELEASE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kse_top.json'))['files']))")

# $(call release_runs,rtl folder,folder)
define release_runs
mkdir -p $(2)
for file in $(RELEASE_RTL); do echo $(1)/$$(basename $$file); done > $(2)/files.f
printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELLS) tb/kse_tb.sv >> $(2)/files.f
endef

.PHONY: release-check release-fault
release-check: $(SIM_CELLS)
	$(call release_runs,rtl,$(SIM_OUT)/release_rtl)
	for run in $(RELEASE_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  $(call simulate,$(SIM_OUT)/release_rtl/files.f,kse_tb,$(call sim_random_start,$$seed,kse_top) +test=$$test +seed=$$seed,$(SIM_OUT)/release_rtl/$$test.log,BENCH PASS) || exit 1; \
	  grep '^release,' $(SIM_OUT)/release_rtl/$$test.log; \
	done

release-fault: $(SIM_CELLS)
	mkdir -p $(SIM_OUT)/release_fault/ready_rtl $(SIM_OUT)/release_fault/valid_rtl
	cp rtl/*.v $(SIM_OUT)/release_fault/ready_rtl/
	cp rtl/*.v $(SIM_OUT)/release_fault/valid_rtl/
	sed -i 's/^  assign particle_ready = ready_q;/  assign particle_ready = ready_q | rst_q;/' $(SIM_OUT)/release_fault/ready_rtl/kse_particle_in.v
	grep -q 'particle_ready = ready_q | rst_q;' $(SIM_OUT)/release_fault/ready_rtl/kse_particle_in.v
	sed -i 's/^  assign force_valid = out_valid_q;/  assign force_valid = out_valid_q | (rst_q \& ~rst_region_q);/' $(SIM_OUT)/release_fault/valid_rtl/kse_force_out.v
	grep -q 'force_valid = out_valid_q | (rst_q & ~rst_region_q);' $(SIM_OUT)/release_fault/valid_rtl/kse_force_out.v
	$(call release_runs,$(SIM_OUT)/release_fault/ready_rtl,$(SIM_OUT)/release_fault/ready)
	$(call release_runs,$(SIM_OUT)/release_fault/valid_rtl,$(SIM_OUT)/release_fault/valid)
	for fault in ready valid; do \
	  for run in $(RELEASE_RUNS); do \
	    test=$${run%:*}; seed=$${run#*:}; log=$(SIM_OUT)/release_fault/$$fault/$$test.log; \
	    if ( $(call simulate,$(SIM_OUT)/release_fault/$$fault/files.f,kse_tb,$(call sim_random_start,$$seed,kse_top) +test=$$test +seed=$$seed,$$log,BENCH PASS) ); \
	    then echo "$$test passed the $$fault fault"; exit 1; fi; \
	    grep -m 2 'while the units behind it are in reset' $$log || { echo "$$test failed the $$fault fault, but not on the release check"; exit 1; }; \
	    echo "$$test failed on the $$fault fault, as it must"; \
	  done; \
	done
