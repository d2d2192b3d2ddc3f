# PATCHED SOURCES
# Both tops are built from copies of rtl/ and tb/ in the build folder. The 1.2 GHz top's copy
# carries the run-counters patch, and the grade top's copy that patch and the counter-clear
# patch in turn. The patches apply at --fuzz=0, and a hunk that needs fuzz, or any reject,
# stops the copy.
TOP_RTL_NAMES := kse_sync.v kse_clock_gate.v kse_clock_mux.v kse_clock_div.v kse_sram_sf.v \
  kse_sram_coef.v kse_axi_slave.v kse_regs.v kse_sequencer.v kse_particle_in.v kse_turnaround.v \
  kse_spine_stage.v kse_force_out.v kse_tile.v kse_top.v

ECO_OUT := build/kse_top_run_counters
ECO_PATCH := eco/run_counters/run_counters.patch
ECO_SRC := $(ECO_OUT)/src
ECO_RTL := $(addprefix $(ECO_SRC)/rtl/,$(TOP_RTL_NAMES))
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v))

$(ECO_OUT)/src.stamp: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	$(call content_stamp,patch -p1 --fuzz=0)

$(ECO_RTL) &: $(ECO_OUT)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  | tee $(ECO_OUT)/patch.log
	! grep -Ei 'fuzz|reject|hunk.*failed' $(ECO_OUT)/patch.log
	touch $(ECO_RTL)

.PHONY: eco-src
eco-src: $(ECO_RTL)

CLEAR_OUT := build/kse_top_1400_counter_clear
CLEAR_SRC := $(CLEAR_OUT)/src
CLEAR_PATCH := eco/counter_clear/counter_clear.patch
CLEAR_RTL := $(addprefix $(CLEAR_SRC)/rtl/,$(TOP_RTL_NAMES))
CLEAR_BENCHES := $(addprefix $(CLEAR_SRC)/tb/,kse_tb.sv kse_clear_tb.sv)

$(CLEAR_OUT)/src.stamp: $(ECO_OUT)/src.stamp $(ECO_RTL) $(CLEAR_PATCH) FORCE
	$(call content_stamp,patch -p1 --fuzz=0)

$(CLEAR_RTL) $(CLEAR_BENCHES) &: $(CLEAR_OUT)/src.stamp
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CLEAR_SRC)/
	patch -d $(CLEAR_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -i $(abspath $(CLEAR_PATCH)) \
	  | tee $(CLEAR_OUT)/patch.log
	! grep -Ei 'fuzz|reject|hunk.*failed' $(CLEAR_OUT)/patch.log
	touch $(CLEAR_RTL) $(CLEAR_BENCHES)

.PHONY: clear-src
clear-src: $(CLEAR_RTL) $(CLEAR_BENCHES)
