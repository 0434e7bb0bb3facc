include = ["signoff/vdsp_cluster_fast.limits.toml", "signoff/vdsp_cluster.shared.toml"]
name = "vdsp_cluster_fast_saturation"
design = "designs/vdsp_cluster_fast_saturation.json"

# Release 1.3's symmetric saturation on the fast grade's recovered top, with
# the recovered fast tile as its macro. The RTL, model and testbench are the
# patched copy that make saturation-copy writes.
[[mode]]
name = "func"
sdc = ["constraints/vdsp_cluster_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_cluster_shift.sdc"]

[files]
synth = "build/vdsp_cluster_fast_saturation/synth.v"
def = "build/vdsp_cluster_fast_saturation/final.def"
gds = "build/vdsp_cluster_fast_saturation/final.gds"

[[macro]]
name = "vdsp_tile"
# The fast tile's own sign-off run, which levels needs, is not named after the macro
report = "build/signoff/vdsp_tile_fast_eco/report.json"
lef = "build/vdsp_tile_fast_eco/views/vdsp_tile.lef"
gds = "build/vdsp_tile_fast_eco/final.gds"
lib = { slow = "build/vdsp_tile_fast_eco/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile_fast_eco/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile_fast_eco/views/vdsp_tile_ff.lib" }
