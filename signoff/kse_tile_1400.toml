# The 1.4 GHz grade of the tile: the same RTL and scripts at 714 ps, with its own
# constraints and settings. It is tested in place by the top bench with the run counters.
include = "signoff/kse_tile_1400.limits.toml"
design = "designs/kse_tile_1400.json"

[files]
synth = "build/kse_tile_1400/1_synth.v"
def = "build/kse_tile_1400/6_final.def"
gds = "build/kse_tile_1400/6_final.gds"

[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.321]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.321]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.321]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kse_tile_1400.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_tile_1400.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and chained after the first placement"

# The tile is tested in place by the top's bench, which needs the SRAM models.
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

# A bench at the tile's own ports reaches what the top's outputs cannot show.
[[extra_bench]]
top = "kse_tile_tb"
files = ["tb/kse_tile_tb.sv"]
