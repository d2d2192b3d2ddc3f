# RESET EDGES AT THE AXI PORT
# An AXI reset alone and a core reset alone, each met by a write and a read on every edge from
# two before to six after its first clk edge, on both patched copies of the top. The bench reads
# registers inside the AXI front end, so it runs on the RTL alone, from a random start of the
# top's registers. Every run is made before the target fails, so that each leaves its log.
RESET_EDGE_OUT := $(SIM_OUT)/reset_edge
RESET_EDGE_BENCH := tb/kse_reset_edge_tb.sv
RESET_EDGE_SEEDS := 1 2
RESET_EDGE_COUNTERS := designs/kse_top.json
RESET_EDGE_CLEAR := designs/kse_top_1400.json

# $(call reset_edge_design,design file,python expression of its contents d)
reset_edge_design = $(shell python3 -c "import json; d = json.load(open('$(1)')); print($(2))")
reset_edge_files = $(call reset_edge_design,$(1),' '.join(d['files']))
reset_edge_options = $(call reset_edge_design,$(1),' '.join(['+define+' + name for name in d.get('defines', [])] \
  + ['+period_ns=' + str(d['clocks'][0]['period_ns'])]))

# $(call reset_edge_run,copy,seed,options)
reset_edge_run = $(call simulate,$(RESET_EDGE_OUT)/$(1)/files.f,kse_reset_edge_tb,$(call sim_random_start,$(2),kse_top) \
  $(3) +seed=$(2),$(RESET_EDGE_OUT)/$(1)/seed_$(2).log,BENCH PASS)

.PHONY: sim-reset-edge
sim-reset-edge: SIM_CACHE := $(RESET_EDGE_OUT)/cache
sim-reset-edge: eco-src clear-src $(SIM_CELLS)
	mkdir -p $(RESET_EDGE_OUT)/run_counters $(RESET_EDGE_OUT)/counter_clear
	printf '%s\n' $(call reset_edge_files,$(RESET_EDGE_COUNTERS)) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(RESET_EDGE_BENCH) \
	  > $(RESET_EDGE_OUT)/run_counters/files.f
	printf '%s\n' $(call reset_edge_files,$(RESET_EDGE_CLEAR)) $(SIM_SRAM_MODELS) $(SIM_CELLS) $(RESET_EDGE_BENCH) \
	  > $(RESET_EDGE_OUT)/counter_clear/files.f
	failed=0; \
	for seed in $(RESET_EDGE_SEEDS); do \
	  $(call reset_edge_run,run_counters,$$seed,$(call reset_edge_options,$(RESET_EDGE_COUNTERS))) || failed=1; \
	  $(call reset_edge_run,counter_clear,$$seed,$(call reset_edge_options,$(RESET_EDGE_CLEAR))) || failed=1; \
	done; \
	test $$failed -eq 0
