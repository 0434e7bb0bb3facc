include = ["signoff/vdsp_cluster_fast.limits.toml", "signoff/vdsp_cluster_fast.common.toml", "signoff/vdsp_cluster.shared.toml"]

[files]
synth = "build/vdsp_cluster_fast/synth.v"
def = "build/vdsp_cluster_fast/final.def"
gds = "build/vdsp_cluster_fast/final.gds"

[[macro]]
name = "vdsp_tile"
# The fast tile's own sign-off run, which levels needs, is not named after the macro
report = "build/signoff/vdsp_tile_fast/report.json"
lef = "build/vdsp_tile_fast/views/vdsp_tile.lef"
gds = "build/vdsp_tile_fast/final.gds"
lib = { slow = "build/vdsp_tile_fast/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile_fast/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile_fast/views/vdsp_tile_ff.lib" }
