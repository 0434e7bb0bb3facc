include = ["signoff/vdsp_tile.limits.toml", "signoff/vdsp_tile.common.toml", "signoff/vdsp_tile.shared.toml"]
name = "vdsp_tile_eco"

[files]
synth = "build/vdsp_tile/synth.v"
def = "build/vdsp_tile_eco/final.def"
gds = "build/vdsp_tile_eco/final.gds"

# Leakage recovery on the frozen, routed tile: only cell flavours change, so
# logic, places, the clock tree, pins, outline and every wire stay.
[frozen]
start = "build/vdsp_tile/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V0", "V1", "V2", "V3", "V4", "V5"]
reason = "the leakage recovery swaps cells to RVT by slack and moves no cell or wire"

# The recovery's own target: the frozen tile leaked 0.0098 mW at TT over
# the workload in its sign-off preview, and the swap must take a fifth off.
[[goal]]
figure = "leakage_power_mw"
max = 0.0078

# Release 1.4's power target as far as this level's figure carries it:
# tile 0 over the workload window at least 10% below release 1.3's 9.066 mW
# (run 51). The cluster's figure, eight tiles at tile 0's power and eight at
# tile 8's with the top's own cells, is judged by make power-report, since
# the top's figure counts tile 0 sixteen times and holds the SRAMs.
[[goal]]
figure = "power_mw"
max = 8.159

# The committed views of the recovered tile equal the ones just built
[[rebuilt]]
committed = "views/vdsp_tile/vdsp_tile.lef"
built = "build/views/vdsp_tile/vdsp_tile.lef"

[[rebuilt]]
committed = "views/vdsp_tile/*.lib"
built = "build/views/vdsp_tile/*.lib"
