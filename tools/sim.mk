# SIMULATION
# Four-state runs of netlists with the kit's cell models. Their timing checks and path delays
# are off (-nospecify), so a cell's delayed inputs follow its pins and every cell switches in
# zero time.
SIM_THREADS := 3
SIM_CACHE := build/sim/cache

# $(call simulate,file list,top,plusargs,log,last line of a pass)
# The run passes when the simulator exits 0 and the log ends with the given line.
simulate = mkdir -p $(SIM_CACHE) $(dir $(4)) && \
  if $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
       --cache $(SIM_CACHE) $(3) > $(4) 2>&1; then status=0; else status=$$?; fi; \
  tail -n 4 $(4); \
  test $$status -eq 0 && test "$$(tail -n 1 $(4))" = "$(5)"

# $(call sim_random_start,seed,module): every instance of the module starts from random
# register values in two states, for RTL runs that a four-state power-up would stop.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
