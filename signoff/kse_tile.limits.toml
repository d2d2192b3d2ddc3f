kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The tile's outline, fixed at RTL freeze: 55.404 x 80.190 um, from its cells
# at the starting utilization of 60%.
[[goal]]
figure = "die_area_um2"
max = 4443
