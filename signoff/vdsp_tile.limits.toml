kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"

# The tile's outline at 58% starting utilization, from the trial synthesis
# of the frozen three-CMAC RTL (18,952 cells, 77.4 x 78.3 um)
[[goal]]
figure = "die_area_um2"
max = 6061
