# RESPONSE EDGES AT THE AXI PORT
# Register, refused and window accesses in both phases of axi_clk, START and the window writes
# with a write queued behind them, on both patched copies of the top. The bench finds the edge
# that takes a request inside the register unit, so it runs on the RTL alone, from a random
# start of the top's registers. Every run is made before the target fails, so that each leaves
# its log. The design files and options are read as for the reset-edge bench.
RESPONSE_EDGE_OUT := $(SIM_OUT)/response_edge
RESPONSE_EDGE_BENCH := tb/kse_response_edge_tb.sv
RESPONSE_EDGE_SEEDS := 1 2
RESPONSE_EDGE_COUNTERS := designs/kse_top.json
RESPONSE_EDGE_CLEAR := designs/kse_top_1400.json

# $(call response_edge_run,copy,seed,options)
response_edge_run = $(call simulate,$(RESPONSE_EDGE_OUT)/$(1)/files.f,kse_response_edge_tb, \
  $(call sim_random_start,$(2),kse_top) $(3) +seed=$(2),$(RESPONSE_EDGE_OUT)/$(1)/seed_$(2).log,BENCH PASS)

.PHONY: sim-response-edge
sim-response-edge: SIM_CACHE := $(RESPONSE_EDGE_OUT)/cache
sim-response-edge: eco-src clear-src $(SIM_CELLS)
	mkdir -p $(RESPONSE_EDGE_OUT)/run_counters $(RESPONSE_EDGE_OUT)/counter_clear
	printf '%s\n' $(call reset_edge_files,$(RESPONSE_EDGE_COUNTERS)) $(SIM_SRAM_MODELS) $(SIM_CELLS) \
	  $(RESPONSE_EDGE_BENCH) > $(RESPONSE_EDGE_OUT)/run_counters/files.f
	printf '%s\n' $(call reset_edge_files,$(RESPONSE_EDGE_CLEAR)) $(SIM_SRAM_MODELS) $(SIM_CELLS) \
	  $(RESPONSE_EDGE_BENCH) > $(RESPONSE_EDGE_OUT)/counter_clear/files.f
	failed=0; \
	for seed in $(RESPONSE_EDGE_SEEDS); do \
	  $(call response_edge_run,run_counters,$$seed,$(call reset_edge_options,$(RESPONSE_EDGE_COUNTERS))) || failed=1; \
	  $(call response_edge_run,counter_clear,$$seed,$(call reset_edge_options,$(RESPONSE_EDGE_CLEAR))) || failed=1; \
	done; \
	test $$failed -eq 0
