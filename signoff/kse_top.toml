include = "signoff/kse_top.limits.toml"
design = "designs/kse_top.json"
patience = 4

[files]
synth = "build/kse_top/1_synth.v"
def = "build/kse_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/kse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_top.shift.sdc"]

# Ports that the specification gives no functional budget: the clock, the
# resets (bounded by set_max_delay), the static test inputs and the chain ends.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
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
lef = "build/kse_tile/kse_tile.lef"
lib = { slow = "build/kse_tile/kse_tile_ss.lib", typical = "build/kse_tile/kse_tile_ss.lib", fast = "build/kse_tile/kse_tile_ss.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and chained after the first placement"
