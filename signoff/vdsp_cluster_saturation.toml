include = ["signoff/vdsp_cluster.limits.toml", "signoff/vdsp_cluster.shared.toml"]
name = "vdsp_cluster_saturation"
design = "designs/vdsp_cluster_saturation.json"

# Release 1.3's symmetric saturation on the recovered top, with the
# recovered tile as its macro. The RTL, model and testbench are the patched
# copy that make saturation-copy writes.
[[mode]]
name = "func"
sdc = ["constraints/vdsp_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_cluster_shift.sdc"]

[files]
synth = "build/vdsp_cluster_saturation/synth.v"
def = "build/vdsp_cluster_saturation/final.def"
gds = "build/vdsp_cluster_saturation/final.gds"

[[macro]]
name = "vdsp_tile"
lef = "build/vdsp_tile_eco/views/vdsp_tile.lef"
gds = "build/vdsp_tile_eco/final.gds"
lib = { slow = "build/vdsp_tile_eco/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile_eco/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile_eco/views/vdsp_tile_ff.lib" }
