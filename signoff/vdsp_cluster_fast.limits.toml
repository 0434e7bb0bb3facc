kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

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

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 5.0

[[goal]]
figure = "bench_gram_cycles"
max = 373

# The fast grade keeps the standard grade's cluster outline (354.3 x 412.3 um),
# so the chip floorplan takes either grade
[[goal]]
figure = "die_area_um2"
max = 146100
