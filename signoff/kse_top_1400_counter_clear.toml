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
