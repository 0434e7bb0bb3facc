include = "signoff/vdsp_tile.limits.toml"
design = "designs/vdsp_tile.json"
patience = 2

[files]
synth = "build/vdsp_tile/synth.v"
def = "build/vdsp_tile/final.def"
gds = "build/vdsp_tile/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
