# The standard grade's own part of the tile's sign-off (1,105.92 MHz): its
# design description, modes and port budgets. What both grades share is in
# signoff/vdsp_tile.shared.toml.
include = ["signoff/power/standard_$power_window.toml"]
design = "designs/vdsp_tile$power_tile.json"

# The power window: the workload from its first read address to its last
# output beat, or with -D power_window=tail the idle tail alone.
# -D power_tile=_8 reads the power of tile 8 in place of tile 0.
[vars]
power_window = "workload"
power_tile = ""

[[mode]]
name = "func"
sdc = ["constraints/vdsp_tile_func.sdc", "constraints/vdsp_tile_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_tile_shift.sdc", "constraints/vdsp_tile_drivers.sdc"]

# Tile port budgets: 65% of the period less uncertainty outside the tile
[[timing.port]]
name = ["bc_*", "res_*", "rst_n", "tile_id*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5702]
output_ns = [0.0, 0.5702]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
