include = ["signoff/vdsp_cluster.limits.toml", "signoff/vdsp_cluster.common.toml", "signoff/vdsp_cluster.shared.toml"]
name = "vdsp_cluster_eco"

[files]
synth = "build/vdsp_cluster/synth.v"
def = "build/vdsp_cluster_eco/final.def"
gds = "build/vdsp_cluster_eco/final.gds"

# Leakage recovery on the frozen, routed top, with the recovered tile as
# its macro: only cell flavours change, so logic, places, the clock tree,
# pins, outline and every wire stay.
[frozen]
start = "build/vdsp_cluster/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the leakage recovery swaps cells to RVT by slack and moves no cell or wire"

[[macro]]
name = "vdsp_tile"
lef = "build/vdsp_tile_eco/views/vdsp_tile.lef"
gds = "build/vdsp_tile_eco/final.gds"
lib = { slow = "build/vdsp_tile_eco/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile_eco/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile_eco/views/vdsp_tile_ff.lib" }

# The recovery's own target: the frozen top leaked 1.039 mW at TT over the
# workload in its recorded run, most of it in the SRAMs and tiles, and the
# recovery may not raise it.
[[goal]]
figure = "leakage_power_mw"
max = 1.039

# The committed views of the recovered top equal the ones just built
[[rebuilt]]
committed = "views/vdsp_cluster/vdsp_cluster.lef"
built = "build/views/vdsp_cluster/vdsp_cluster.lef"

[[rebuilt]]
committed = "views/vdsp_cluster/*.lib"
built = "build/views/vdsp_cluster/*.lib"
