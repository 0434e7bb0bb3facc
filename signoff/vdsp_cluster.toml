include = ["signoff/vdsp_cluster.limits.toml", "signoff/vdsp_cluster.common.toml", "signoff/vdsp_cluster.shared.toml"]

[files]
synth = "build/vdsp_cluster/synth.v"
def = "build/vdsp_cluster/final.def"
gds = "build/vdsp_cluster/final.gds"

[[macro]]
name = "vdsp_tile"
lef = "build/vdsp_tile/views/vdsp_tile.lef"
gds = "build/vdsp_tile/final.gds"
lib = { slow = "build/vdsp_tile/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile/views/vdsp_tile_ff.lib" }
