include = "signoff/vdsp_cluster.limits.toml"
design = "designs/vdsp_cluster.json"
patience = 4

[files]
synth = "build/vdsp_cluster/synth.v"
def = "build/vdsp_cluster/final.def"
gds = "build/vdsp_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "vdsp_tile"
lef = "build/vdsp_tile/views/vdsp_tile.lef"
gds = "build/vdsp_tile/final.gds"
lib = { slow = "build/vdsp_tile/views/vdsp_tile_ss.lib", typical = "build/vdsp_tile/views/vdsp_tile_tt.lib", fast = "build/vdsp_tile/views/vdsp_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
