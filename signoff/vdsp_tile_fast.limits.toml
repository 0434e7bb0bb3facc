kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"

# The fast grade keeps the standard grade's tile outline (77.4 x 78.3 um at
# 58% starting utilization), so both grades share one cluster floorplan
[[goal]]
figure = "die_area_um2"
max = 6061
