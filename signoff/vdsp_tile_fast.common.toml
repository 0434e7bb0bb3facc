# The fast grade's own part of the tile's sign-off (1,228.8 MHz, 813.8 ps):
# its design description, modes and port budgets, derived from its period
# in the specification (Speed grades). What both grades share is in
# signoff/vdsp_tile.shared.toml.
include = ["signoff/power/fast_$power_window.toml"]
design = "designs/vdsp_tile_fast$power_tile.json"

# The power window: the workload from its first read address to its last
# output beat, or with -D power_window=tail the idle tail alone.
# -D power_tile=_8 reads the power of tile 8 in place of tile 0.
[vars]
power_window = "workload"
power_tile = ""

[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile_fast_func.sdc", "constraints/vdsp_tile_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile_shift.sdc", "constraints/vdsp_tile_drivers.sdc"]

# rst_n enters the tile's logic with no register at the pin: 25% of the
# period less uncertainty outside the tile, 75% inside (0.25 x 786.8 ps)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.1967]
driver = "BUFx2_ASAP7_75t_R"

# Every other port: 65% of the period less uncertainty outside the tile
# (0.65 x 786.8 ps)
[[timing.port]]
name = ["bc_*", "res_*", "tile_id*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5114]
output_ns = [0.0, 0.5114]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift runs at 100 MHz in both grades
[[timing.port]]
name = ["bc_*", "res_*", "rst_n", "tile_id*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 6.4824]
output_ns = [0.0, 6.4824]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
