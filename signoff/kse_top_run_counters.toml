# The run-counters ECO on the signed-off top of release 1.2. Its design reads the
# patched RTL and bench, which make writes into the ECO's build folder, and its
# synthesis is the patched RTL's, the reference of the ECO.
include = ["signoff/kse_top.limits.toml", "signoff/kse_top.power.toml"]
design = "designs/kse_top_run_counters.json"
patience = 4

[files]
synth = "build/kse_top_run_counters/1_synth.v"
def = "build/kse_top_run_counters/6_final.def"
gds = "build/kse_top_run_counters/6_final.gds"

# FROZEN
# The start is the signed-off top's DEF, which make rebuilds unchanged from the
# release's files. Only the ECO's own changes are excepted: the 69 new registers,
# which join leaves of the clock tree, and the 90 cells of the old read-data and
# response cones that the ECO removed. The removed names are copied from the
# ECO's report (build/kse_top_run_counters/reports/6_edit.removed.txt, written by
# flow/run_counters/edit.tcl). New gates and buffers (eco_*) move no start cell.
[frozen]
start = "build/kse_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_regs.run_cycles_q*", "u_regs.force_stalls_q*", "u_force_out.stall_q*", "u_spine_*.ret_stall_q*",
  "rebuffer1209", "rebuffer1210", "rebuffer202", "u_regs._0628_", "u_regs._0629_",
  "u_regs._0630_", "u_regs._0631_", "u_regs._0632_", "u_regs._0666_", "u_regs._0667_",
  "u_regs._0668_", "u_regs._0669_", "u_regs._0671_", "u_regs._0672_", "u_regs._0673_",
  "u_regs._0674_", "u_regs._0675_", "u_regs._0676_", "u_regs._0677_", "u_regs._0678_",
  "u_regs._0679_", "u_regs._0680_", "u_regs._0682_", "u_regs._0683_", "u_regs._0684_",
  "u_regs._0685_", "u_regs._0687_", "u_regs._0688_", "u_regs._0689_", "u_regs._0690_",
  "u_regs._0691_", "u_regs._0692_", "u_regs._0693_", "u_regs._0695_", "u_regs._0696_",
  "u_regs._0697_", "u_regs._0699_", "u_regs._0700_", "u_regs._0701_", "u_regs._0703_",
  "u_regs._0704_", "u_regs._0705_", "u_regs._0707_", "u_regs._0708_", "u_regs._0709_",
  "u_regs._0711_", "u_regs._0712_", "u_regs._0713_", "u_regs._0715_", "u_regs._0716_",
  "u_regs._0717_", "u_regs._0718_", "u_regs._0719_", "u_regs._0720_", "u_regs._0721_",
  "u_regs._0722_", "u_regs._0723_", "u_regs._0724_", "u_regs._0725_", "u_regs._0726_",
  "u_regs._0727_", "u_regs._0728_", "u_regs._0729_", "u_regs._0730_", "u_regs._0731_",
  "u_regs._0732_", "u_regs._0733_", "u_regs._0734_", "u_regs._0735_", "u_regs._0736_",
  "u_regs._0737_", "u_regs._0738_", "u_regs._0739_", "u_regs._0740_", "u_regs._0741_",
  "u_regs._0742_", "u_regs._0743_", "u_regs._0744_", "u_regs._0745_", "u_regs._0746_",
  "u_regs._0747_", "u_regs._0748_", "u_regs._0749_", "u_regs._0750_", "u_regs._0751_",
  "u_regs._0752_", "u_regs._0753_", "u_regs._0754_", "u_regs._0755_", "u_sequencer._434_",
]
reason = "functional ECO on the signed-off top: the run counters' new registers and the old cones' removed gates"

# ECO TARGETS
# Set from the ECO plan before its first run: about 70 registers and up to a
# thousand gates, of which a few hundred replace the old read-data and response
# cones, plus the rounds' repair buffers; no existing cell moves.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
gds = "build/kse_tile/6_final.gds"
lib = { slow = "build/kse_tile/kse_tile_ss.lib", typical = "build/kse_tile/kse_tile_tt.lib", fast = "build/kse_tile/kse_tile_ff.lib" }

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
built = "build/kse_top/reports/power_sources.toml"
