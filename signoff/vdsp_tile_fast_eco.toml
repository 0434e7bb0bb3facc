include = ["signoff/vdsp_tile_fast.limits.toml", "signoff/vdsp_tile_fast.common.toml", "signoff/vdsp_tile.shared.toml"]
name = "vdsp_tile_fast_eco"

[files]
synth = "build/vdsp_tile_fast/synth.v"
def = "build/vdsp_tile_fast_eco/final.def"
gds = "build/vdsp_tile_fast_eco/final.gds"

# Leakage recovery on the frozen, routed fast tile: only cell flavours change, so
# logic, places, the clock tree, pins, outline and every wire stay.
[frozen]
start = "build/vdsp_tile_fast/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V0", "V1", "V2", "V3", "V4", "V5"]
reason = "the leakage recovery swaps cells to RVT by slack and moves no cell or wire"

# The recovery's own target: the frozen fast tile leaked 0.01007 mW at TT
# over the workload in its power run (run 30), and the swap must take a
# fifth off.
[[goal]]
figure = "leakage_power_mw"
max = 0.0080

# Release 1.4's power target as far as this level's figure carries it:
# tile 0 over the workload window at least 10% below release 1.3's 10.226 mW
# (run 51). The cluster's figure, eight tiles at tile 0's power and eight at
# tile 8's with the top's own cells, is judged by make power-report, since
# the top's figure counts tile 0 sixteen times and holds the SRAMs.
[[goal]]
figure = "power_mw"
max = 9.203

# The committed views of the recovered tile equal the ones just built
[[rebuilt]]
committed = "views/vdsp_tile_fast/vdsp_tile.lef"
built = "build/views/vdsp_tile_fast/vdsp_tile.lef"

[[rebuilt]]
committed = "views/vdsp_tile_fast/*.lib"
built = "build/views/vdsp_tile_fast/*.lib"
