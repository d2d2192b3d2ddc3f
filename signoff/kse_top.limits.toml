kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "particle_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_256x34 = 5.0

[[goal]]
figure = "throughput_ratio"
value = "bench_terms_per_cycle / (16.0 * bench_lanes_per_tile)"
min = 1.0

[[goal]]
figure = "bench_terms_per_cycle"
min = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 23

# The outline, fixed at RTL freeze: 553.932 x 192.780 um, from the tiles at
# their starting utilization, the channels, the caps and the spine band.
[[goal]]
figure = "die_area_um2"
max = 106790
