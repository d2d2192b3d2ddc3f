# The counter-clear change on the 1.4 GHz grade's top. Its design reads the RTL and bench
# of the run-counters copy with the clear's patch on top, which make writes into the
# level's build folder, and its synthesis is that RTL's, the reference of the change.
include = ["signoff/kse_top_1400.limits.toml", "signoff/kse_top.power.toml"]
design = "designs/kse_top_1400_counter_clear.json"
patience = 4

[files]
synth = "build/kse_top_1400_counter_clear/1_synth.v"
def = "build/kse_top_1400_counter_clear/6_final.def"
gds = "build/kse_top_1400_counter_clear/6_final.gds"

# FROZEN
# The start is the grade top's final DEF with its spares, which make rebuilds from the
# committed files and the ECO's base check holds to its manifest. The change is made in
# metal: the same cells at the same places, fill included, the same pins, order and
# outline, the same clock tree, and every wire and via on M5 and above as it was. The
# spares that the change uses keep their places and change only their connections.
[frozen]
start = "build/kse_top_1400/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "metal-only ECO on the grade top's spare cells: the counter clear"

# ECO TARGETS
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/kse_top_1400.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_top_1400.shift.sdc"]

# Ports that the specification gives no functional budget: the clock, the
# resets (bounded by set_max_delay), the static test inputs and the chain ends.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

[[macro]]
name = "kse_tile"
lef = "build/kse_tile_1400/kse_tile.lef"
gds = "build/kse_tile_1400/6_final.gds"
lib = { slow = "build/kse_tile_1400/kse_tile_ss.lib", typical = "build/kse_tile_1400/kse_tile_tt.lib", fast = "build/kse_tile_1400/kse_tile_ff.lib" }
# The grade tile signs off under its own level name, so its run is named here.
report = "build/signoff_tile_1400/report.json"

# The top's chains run on into the tiles' scan inputs, which the RTL joins straight to the
# ports; the tiles ignore them while scan_en is 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and chained after the first placement"

# Both resets are asynchronous at the pins and enter through a two-flop synchroniser
# on core_clk; shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_core.stage1_q"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_sync_axi.stage1_q"]
modes = ["func"]
reason = "asynchronous AXI reset into its two-flop synchroniser"

[[rebuilt]]
committed = "signoff/kse_top.power.toml"
built = "build/kse_top_1400/reports/power_sources.toml"
