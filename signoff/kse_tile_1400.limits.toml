kind = "block"
kit = "asap7"
cells = 48000

# The 1.4 GHz grade: the core clock at half the DDR5-5600 clock.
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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The outline of the 1.2 GHz tile (55.404 x 80.190 um): the grade is a drop-in.
[[goal]]
figure = "die_area_um2"
max = 4443
