include = ["signoff/vdsp_cluster_fast.limits.toml", "signoff/vdsp_cluster_fast.common.toml", "signoff/vdsp_cluster.shared.toml"]
name = "vdsp_cluster_fast_eco"

[files]
synth = "build/vdsp_cluster_fast/synth.v"
def = "build/vdsp_cluster_fast_eco/final.def"
gds = "build/vdsp_cluster_fast_eco/final.gds"

# Leakage recovery on the frozen, routed top, with the recovered tile as
# its macro: only cell flavours change, so logic, places, the clock tree,
# pins, outline and every wire stay.
[frozen]
start = "build/vdsp_cluster_fast/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the leakage recovery swaps cells to RVT by slack and moves no cell or wire"

[[macro]]
name = "vdsp_tile"
# The fast tile's own sign-off run, which levels needs, is not named after the macro
report = "build/signoff/vdsp_tile_fast_eco/report.json"
lef = "build/vdsp_tile_fast_eco/views/vdsp_tile.lef"
gds = "build/vdsp_tile_fast_eco/final.gds"
lib = { slow = "build/vdsp_tile_fast_eco/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile_fast_eco/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile_fast_eco/views/vdsp_tile_ff.lib" }

# The recovery's own target: the frozen fast top leaked 1.043 mW at TT over
# the workload in its power run (run 30), most of it in the SRAMs, and the
# recovery may not raise it.
[[goal]]
figure = "leakage_power_mw"
max = 1.043

# The committed views of the recovered top equal the ones just built
[[rebuilt]]
committed = "views/vdsp_cluster_fast/vdsp_cluster.lef"
built = "build/views/vdsp_cluster_fast/vdsp_cluster.lef"

[[rebuilt]]
committed = "views/vdsp_cluster_fast/*.lib"
built = "build/views/vdsp_cluster_fast/*.lib"
