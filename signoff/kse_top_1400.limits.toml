kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.714

# The 1.4 GHz grade: the core clock at half the DDR5-5600 clock, the AXI clock
# divided by two from it.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets keep the 1.2 GHz grade's share of the cycle: 40% particle,
# 50% force and axi_phase, 45% of the AXI period.
[[timing.port]]
name = "particle_*"
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.643]
output_ns = [0.0, 0.643]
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

# The SRAMs' allowance for IR analysis scaled from 5 mW at 1.2 GHz.
[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram7_256x34 = 6.0

[[goal]]
figure = "throughput_ratio"
value = "bench_terms_per_cycle / (16.0 * bench_lanes_per_tile)"
min = 1.0

# Two lanes a tile, so that the grade is faster than the 1.2 GHz part.
[[goal]]
figure = "bench_terms_per_cycle"
min = 32.0

[[goal]]
figure = "bench_latency_cycles"
max = 23

# The outline of the 1.2 GHz top (553.932 x 192.780 um): the grade is a drop-in.
[[goal]]
figure = "die_area_um2"
max = 106790
