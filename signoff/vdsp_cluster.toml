include = "signoff/vdsp_cluster.limits.toml"
design = "designs/vdsp_cluster.json"
patience = 8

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
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the chains run through the tiles' scan_in pins, which the RTL ties low and no tile reads with scan_en at 0"

# Feed points at the bumps. The top lies under an area array of micro-bumps
# at a 40 um pitch, centred on the die, VDD and VSS in a checkerboard: 28
# bumps a rail, each rail's bumps 57 um apart, some 9 mA a bump at the
# 0.17 W of the workload. Each bump's 20 um pad lands on the M9 straps of
# its net beneath it, and each strap under a pad is fed at three points
# along it.
[power]
sources.VDD = [
  ["M9", 23.060, 30.200], ["M9", 23.060, 38.200], ["M9", 23.060, 46.200],
  ["M9", 28.460, 30.200], ["M9", 28.460, 38.200], ["M9", 28.460, 46.200],
  ["M9", 33.860, 30.200], ["M9", 33.860, 38.200], ["M9", 33.860, 46.200],
  ["M9", 39.260, 30.200], ["M9", 39.260, 38.200], ["M9", 39.260, 46.200],
  ["M9", 23.060, 110.200], ["M9", 23.060, 118.200], ["M9", 23.060, 126.200],
  ["M9", 28.460, 110.200], ["M9", 28.460, 118.200], ["M9", 28.460, 126.200],
  ["M9", 33.860, 110.200], ["M9", 33.860, 118.200], ["M9", 33.860, 126.200],
  ["M9", 39.260, 110.200], ["M9", 39.260, 118.200], ["M9", 39.260, 126.200],
  ["M9", 23.060, 190.200], ["M9", 23.060, 198.200], ["M9", 23.060, 206.200],
  ["M9", 28.460, 190.200], ["M9", 28.460, 198.200], ["M9", 28.460, 206.200],
  ["M9", 33.860, 190.200], ["M9", 33.860, 198.200], ["M9", 33.860, 206.200],
  ["M9", 39.260, 190.200], ["M9", 39.260, 198.200], ["M9", 39.260, 206.200],
  ["M9", 23.060, 270.200], ["M9", 23.060, 278.200], ["M9", 23.060, 286.200],
  ["M9", 28.460, 270.200], ["M9", 28.460, 278.200], ["M9", 28.460, 286.200],
  ["M9", 33.860, 270.200], ["M9", 33.860, 278.200], ["M9", 33.860, 286.200],
  ["M9", 39.260, 270.200], ["M9", 39.260, 278.200], ["M9", 39.260, 286.200],
  ["M9", 66.260, 70.200], ["M9", 66.260, 78.200], ["M9", 66.260, 86.200],
  ["M9", 71.660, 70.200], ["M9", 71.660, 78.200], ["M9", 71.660, 86.200],
  ["M9", 77.060, 70.200], ["M9", 77.060, 78.200], ["M9", 77.060, 86.200],
  ["M9", 66.260, 150.200], ["M9", 66.260, 158.200], ["M9", 66.260, 166.200],
  ["M9", 71.660, 150.200], ["M9", 71.660, 158.200], ["M9", 71.660, 166.200],
  ["M9", 77.060, 150.200], ["M9", 77.060, 158.200], ["M9", 77.060, 166.200],
  ["M9", 66.260, 230.200], ["M9", 66.260, 238.200], ["M9", 66.260, 246.200],
  ["M9", 71.660, 230.200], ["M9", 71.660, 238.200], ["M9", 71.660, 246.200],
  ["M9", 77.060, 230.200], ["M9", 77.060, 238.200], ["M9", 77.060, 246.200],
  ["M9", 66.260, 310.200], ["M9", 66.260, 318.200], ["M9", 66.260, 326.200],
  ["M9", 71.660, 310.200], ["M9", 71.660, 318.200], ["M9", 71.660, 326.200],
  ["M9", 77.060, 310.200], ["M9", 77.060, 318.200], ["M9", 77.060, 326.200],
  ["M9", 104.060, 30.200], ["M9", 104.060, 38.200], ["M9", 104.060, 46.200],
  ["M9", 109.460, 30.200], ["M9", 109.460, 38.200], ["M9", 109.460, 46.200],
  ["M9", 114.860, 30.200], ["M9", 114.860, 38.200], ["M9", 114.860, 46.200],
  ["M9", 104.060, 110.200], ["M9", 104.060, 118.200], ["M9", 104.060, 126.200],
  ["M9", 109.460, 110.200], ["M9", 109.460, 118.200], ["M9", 109.460, 126.200],
  ["M9", 114.860, 110.200], ["M9", 114.860, 118.200], ["M9", 114.860, 126.200],
  ["M9", 104.060, 190.200], ["M9", 104.060, 198.200], ["M9", 104.060, 206.200],
  ["M9", 109.460, 190.200], ["M9", 109.460, 198.200], ["M9", 109.460, 206.200],
  ["M9", 114.860, 190.200], ["M9", 114.860, 198.200], ["M9", 114.860, 206.200],
  ["M9", 104.060, 270.200], ["M9", 104.060, 278.200], ["M9", 104.060, 286.200],
  ["M9", 109.460, 270.200], ["M9", 109.460, 278.200], ["M9", 109.460, 286.200],
  ["M9", 114.860, 270.200], ["M9", 114.860, 278.200], ["M9", 114.860, 286.200],
  ["M9", 141.860, 70.200], ["M9", 141.860, 78.200], ["M9", 141.860, 86.200],
  ["M9", 147.260, 70.200], ["M9", 147.260, 78.200], ["M9", 147.260, 86.200],
  ["M9", 152.660, 70.200], ["M9", 152.660, 78.200], ["M9", 152.660, 86.200],
  ["M9", 158.060, 70.200], ["M9", 158.060, 78.200], ["M9", 158.060, 86.200],
  ["M9", 141.860, 150.200], ["M9", 141.860, 158.200], ["M9", 141.860, 166.200],
  ["M9", 147.260, 150.200], ["M9", 147.260, 158.200], ["M9", 147.260, 166.200],
  ["M9", 152.660, 150.200], ["M9", 152.660, 158.200], ["M9", 152.660, 166.200],
  ["M9", 158.060, 150.200], ["M9", 158.060, 158.200], ["M9", 158.060, 166.200],
  ["M9", 141.860, 230.200], ["M9", 141.860, 238.200], ["M9", 141.860, 246.200],
  ["M9", 147.260, 230.200], ["M9", 147.260, 238.200], ["M9", 147.260, 246.200],
  ["M9", 152.660, 230.200], ["M9", 152.660, 238.200], ["M9", 152.660, 246.200],
  ["M9", 158.060, 230.200], ["M9", 158.060, 238.200], ["M9", 158.060, 246.200],
  ["M9", 141.860, 310.200], ["M9", 141.860, 318.200], ["M9", 141.860, 326.200],
  ["M9", 147.260, 310.200], ["M9", 147.260, 318.200], ["M9", 147.260, 326.200],
  ["M9", 152.660, 310.200], ["M9", 152.660, 318.200], ["M9", 152.660, 326.200],
  ["M9", 158.060, 310.200], ["M9", 158.060, 318.200], ["M9", 158.060, 326.200],
  ["M9", 185.060, 30.200], ["M9", 185.060, 38.200], ["M9", 185.060, 46.200],
  ["M9", 190.460, 30.200], ["M9", 190.460, 38.200], ["M9", 190.460, 46.200],
  ["M9", 195.860, 30.200], ["M9", 195.860, 38.200], ["M9", 195.860, 46.200],
  ["M9", 185.060, 110.200], ["M9", 185.060, 118.200], ["M9", 185.060, 126.200],
  ["M9", 190.460, 110.200], ["M9", 190.460, 118.200], ["M9", 190.460, 126.200],
  ["M9", 195.860, 110.200], ["M9", 195.860, 118.200], ["M9", 195.860, 126.200],
  ["M9", 185.060, 190.200], ["M9", 185.060, 198.200], ["M9", 185.060, 206.200],
  ["M9", 190.460, 190.200], ["M9", 190.460, 198.200], ["M9", 190.460, 206.200],
  ["M9", 195.860, 190.200], ["M9", 195.860, 198.200], ["M9", 195.860, 206.200],
  ["M9", 185.060, 270.200], ["M9", 185.060, 278.200], ["M9", 185.060, 286.200],
  ["M9", 190.460, 270.200], ["M9", 190.460, 278.200], ["M9", 190.460, 286.200],
  ["M9", 195.860, 270.200], ["M9", 195.860, 278.200], ["M9", 195.860, 286.200],
  ["M9", 222.860, 70.200], ["M9", 222.860, 78.200], ["M9", 222.860, 86.200],
  ["M9", 228.260, 70.200], ["M9", 228.260, 78.200], ["M9", 228.260, 86.200],
  ["M9", 233.660, 70.200], ["M9", 233.660, 78.200], ["M9", 233.660, 86.200],
  ["M9", 239.060, 70.200], ["M9", 239.060, 78.200], ["M9", 239.060, 86.200],
  ["M9", 222.860, 150.200], ["M9", 222.860, 158.200], ["M9", 222.860, 166.200],
  ["M9", 228.260, 150.200], ["M9", 228.260, 158.200], ["M9", 228.260, 166.200],
  ["M9", 233.660, 150.200], ["M9", 233.660, 158.200], ["M9", 233.660, 166.200],
  ["M9", 239.060, 150.200], ["M9", 239.060, 158.200], ["M9", 239.060, 166.200],
  ["M9", 222.860, 230.200], ["M9", 222.860, 238.200], ["M9", 222.860, 246.200],
  ["M9", 228.260, 230.200], ["M9", 228.260, 238.200], ["M9", 228.260, 246.200],
  ["M9", 233.660, 230.200], ["M9", 233.660, 238.200], ["M9", 233.660, 246.200],
  ["M9", 239.060, 230.200], ["M9", 239.060, 238.200], ["M9", 239.060, 246.200],
  ["M9", 222.860, 310.200], ["M9", 222.860, 318.200], ["M9", 222.860, 326.200],
  ["M9", 228.260, 310.200], ["M9", 228.260, 318.200], ["M9", 228.260, 326.200],
  ["M9", 233.660, 310.200], ["M9", 233.660, 318.200], ["M9", 233.660, 326.200],
  ["M9", 239.060, 310.200], ["M9", 239.060, 318.200], ["M9", 239.060, 326.200],
  ["M9", 266.060, 30.200], ["M9", 266.060, 38.200], ["M9", 266.060, 46.200],
  ["M9", 271.460, 30.200], ["M9", 271.460, 38.200], ["M9", 271.460, 46.200],
  ["M9", 276.860, 30.200], ["M9", 276.860, 38.200], ["M9", 276.860, 46.200],
  ["M9", 266.060, 110.200], ["M9", 266.060, 118.200], ["M9", 266.060, 126.200],
  ["M9", 271.460, 110.200], ["M9", 271.460, 118.200], ["M9", 271.460, 126.200],
  ["M9", 276.860, 110.200], ["M9", 276.860, 118.200], ["M9", 276.860, 126.200],
  ["M9", 266.060, 190.200], ["M9", 266.060, 198.200], ["M9", 266.060, 206.200],
  ["M9", 271.460, 190.200], ["M9", 271.460, 198.200], ["M9", 271.460, 206.200],
  ["M9", 276.860, 190.200], ["M9", 276.860, 198.200], ["M9", 276.860, 206.200],
  ["M9", 266.060, 270.200], ["M9", 266.060, 278.200], ["M9", 266.060, 286.200],
  ["M9", 271.460, 270.200], ["M9", 271.460, 278.200], ["M9", 271.460, 286.200],
  ["M9", 276.860, 270.200], ["M9", 276.860, 278.200], ["M9", 276.860, 286.200],
]
sources.VSS = [
  ["M9", 25.760, 70.200], ["M9", 25.760, 78.200], ["M9", 25.760, 86.200],
  ["M9", 31.160, 70.200], ["M9", 31.160, 78.200], ["M9", 31.160, 86.200],
  ["M9", 36.560, 70.200], ["M9", 36.560, 78.200], ["M9", 36.560, 86.200],
  ["M9", 25.760, 150.200], ["M9", 25.760, 158.200], ["M9", 25.760, 166.200],
  ["M9", 31.160, 150.200], ["M9", 31.160, 158.200], ["M9", 31.160, 166.200],
  ["M9", 36.560, 150.200], ["M9", 36.560, 158.200], ["M9", 36.560, 166.200],
  ["M9", 25.760, 230.200], ["M9", 25.760, 238.200], ["M9", 25.760, 246.200],
  ["M9", 31.160, 230.200], ["M9", 31.160, 238.200], ["M9", 31.160, 246.200],
  ["M9", 36.560, 230.200], ["M9", 36.560, 238.200], ["M9", 36.560, 246.200],
  ["M9", 25.760, 310.200], ["M9", 25.760, 318.200], ["M9", 25.760, 326.200],
  ["M9", 31.160, 310.200], ["M9", 31.160, 318.200], ["M9", 31.160, 326.200],
  ["M9", 36.560, 310.200], ["M9", 36.560, 318.200], ["M9", 36.560, 326.200],
  ["M9", 63.560, 30.200], ["M9", 63.560, 38.200], ["M9", 63.560, 46.200],
  ["M9", 68.960, 30.200], ["M9", 68.960, 38.200], ["M9", 68.960, 46.200],
  ["M9", 74.360, 30.200], ["M9", 74.360, 38.200], ["M9", 74.360, 46.200],
  ["M9", 63.560, 110.200], ["M9", 63.560, 118.200], ["M9", 63.560, 126.200],
  ["M9", 68.960, 110.200], ["M9", 68.960, 118.200], ["M9", 68.960, 126.200],
  ["M9", 74.360, 110.200], ["M9", 74.360, 118.200], ["M9", 74.360, 126.200],
  ["M9", 63.560, 190.200], ["M9", 63.560, 198.200], ["M9", 63.560, 206.200],
  ["M9", 68.960, 190.200], ["M9", 68.960, 198.200], ["M9", 68.960, 206.200],
  ["M9", 74.360, 190.200], ["M9", 74.360, 198.200], ["M9", 74.360, 206.200],
  ["M9", 63.560, 270.200], ["M9", 63.560, 278.200], ["M9", 63.560, 286.200],
  ["M9", 68.960, 270.200], ["M9", 68.960, 278.200], ["M9", 68.960, 286.200],
  ["M9", 74.360, 270.200], ["M9", 74.360, 278.200], ["M9", 74.360, 286.200],
  ["M9", 101.360, 70.200], ["M9", 101.360, 78.200], ["M9", 101.360, 86.200],
  ["M9", 106.760, 70.200], ["M9", 106.760, 78.200], ["M9", 106.760, 86.200],
  ["M9", 112.160, 70.200], ["M9", 112.160, 78.200], ["M9", 112.160, 86.200],
  ["M9", 117.560, 70.200], ["M9", 117.560, 78.200], ["M9", 117.560, 86.200],
  ["M9", 101.360, 150.200], ["M9", 101.360, 158.200], ["M9", 101.360, 166.200],
  ["M9", 106.760, 150.200], ["M9", 106.760, 158.200], ["M9", 106.760, 166.200],
  ["M9", 112.160, 150.200], ["M9", 112.160, 158.200], ["M9", 112.160, 166.200],
  ["M9", 117.560, 150.200], ["M9", 117.560, 158.200], ["M9", 117.560, 166.200],
  ["M9", 101.360, 230.200], ["M9", 101.360, 238.200], ["M9", 101.360, 246.200],
  ["M9", 106.760, 230.200], ["M9", 106.760, 238.200], ["M9", 106.760, 246.200],
  ["M9", 112.160, 230.200], ["M9", 112.160, 238.200], ["M9", 112.160, 246.200],
  ["M9", 117.560, 230.200], ["M9", 117.560, 238.200], ["M9", 117.560, 246.200],
  ["M9", 101.360, 310.200], ["M9", 101.360, 318.200], ["M9", 101.360, 326.200],
  ["M9", 106.760, 310.200], ["M9", 106.760, 318.200], ["M9", 106.760, 326.200],
  ["M9", 112.160, 310.200], ["M9", 112.160, 318.200], ["M9", 112.160, 326.200],
  ["M9", 117.560, 310.200], ["M9", 117.560, 318.200], ["M9", 117.560, 326.200],
  ["M9", 144.560, 30.200], ["M9", 144.560, 38.200], ["M9", 144.560, 46.200],
  ["M9", 149.960, 30.200], ["M9", 149.960, 38.200], ["M9", 149.960, 46.200],
  ["M9", 155.360, 30.200], ["M9", 155.360, 38.200], ["M9", 155.360, 46.200],
  ["M9", 144.560, 110.200], ["M9", 144.560, 118.200], ["M9", 144.560, 126.200],
  ["M9", 149.960, 110.200], ["M9", 149.960, 118.200], ["M9", 149.960, 126.200],
  ["M9", 155.360, 110.200], ["M9", 155.360, 118.200], ["M9", 155.360, 126.200],
  ["M9", 144.560, 190.200], ["M9", 144.560, 198.200], ["M9", 144.560, 206.200],
  ["M9", 149.960, 190.200], ["M9", 149.960, 198.200], ["M9", 149.960, 206.200],
  ["M9", 155.360, 190.200], ["M9", 155.360, 198.200], ["M9", 155.360, 206.200],
  ["M9", 144.560, 270.200], ["M9", 144.560, 278.200], ["M9", 144.560, 286.200],
  ["M9", 149.960, 270.200], ["M9", 149.960, 278.200], ["M9", 149.960, 286.200],
  ["M9", 155.360, 270.200], ["M9", 155.360, 278.200], ["M9", 155.360, 286.200],
  ["M9", 182.360, 70.200], ["M9", 182.360, 78.200], ["M9", 182.360, 86.200],
  ["M9", 187.760, 70.200], ["M9", 187.760, 78.200], ["M9", 187.760, 86.200],
  ["M9", 193.160, 70.200], ["M9", 193.160, 78.200], ["M9", 193.160, 86.200],
  ["M9", 198.560, 70.200], ["M9", 198.560, 78.200], ["M9", 198.560, 86.200],
  ["M9", 182.360, 150.200], ["M9", 182.360, 158.200], ["M9", 182.360, 166.200],
  ["M9", 187.760, 150.200], ["M9", 187.760, 158.200], ["M9", 187.760, 166.200],
  ["M9", 193.160, 150.200], ["M9", 193.160, 158.200], ["M9", 193.160, 166.200],
  ["M9", 198.560, 150.200], ["M9", 198.560, 158.200], ["M9", 198.560, 166.200],
  ["M9", 182.360, 230.200], ["M9", 182.360, 238.200], ["M9", 182.360, 246.200],
  ["M9", 187.760, 230.200], ["M9", 187.760, 238.200], ["M9", 187.760, 246.200],
  ["M9", 193.160, 230.200], ["M9", 193.160, 238.200], ["M9", 193.160, 246.200],
  ["M9", 198.560, 230.200], ["M9", 198.560, 238.200], ["M9", 198.560, 246.200],
  ["M9", 182.360, 310.200], ["M9", 182.360, 318.200], ["M9", 182.360, 326.200],
  ["M9", 187.760, 310.200], ["M9", 187.760, 318.200], ["M9", 187.760, 326.200],
  ["M9", 193.160, 310.200], ["M9", 193.160, 318.200], ["M9", 193.160, 326.200],
  ["M9", 198.560, 310.200], ["M9", 198.560, 318.200], ["M9", 198.560, 326.200],
  ["M9", 225.560, 30.200], ["M9", 225.560, 38.200], ["M9", 225.560, 46.200],
  ["M9", 230.960, 30.200], ["M9", 230.960, 38.200], ["M9", 230.960, 46.200],
  ["M9", 236.360, 30.200], ["M9", 236.360, 38.200], ["M9", 236.360, 46.200],
  ["M9", 225.560, 110.200], ["M9", 225.560, 118.200], ["M9", 225.560, 126.200],
  ["M9", 230.960, 110.200], ["M9", 230.960, 118.200], ["M9", 230.960, 126.200],
  ["M9", 236.360, 110.200], ["M9", 236.360, 118.200], ["M9", 236.360, 126.200],
  ["M9", 225.560, 190.200], ["M9", 225.560, 198.200], ["M9", 225.560, 206.200],
  ["M9", 230.960, 190.200], ["M9", 230.960, 198.200], ["M9", 230.960, 206.200],
  ["M9", 236.360, 190.200], ["M9", 236.360, 198.200], ["M9", 236.360, 206.200],
  ["M9", 225.560, 270.200], ["M9", 225.560, 278.200], ["M9", 225.560, 286.200],
  ["M9", 230.960, 270.200], ["M9", 230.960, 278.200], ["M9", 230.960, 286.200],
  ["M9", 236.360, 270.200], ["M9", 236.360, 278.200], ["M9", 236.360, 286.200],
  ["M9", 263.360, 70.200], ["M9", 263.360, 78.200], ["M9", 263.360, 86.200],
  ["M9", 268.760, 70.200], ["M9", 268.760, 78.200], ["M9", 268.760, 86.200],
  ["M9", 274.160, 70.200], ["M9", 274.160, 78.200], ["M9", 274.160, 86.200],
  ["M9", 263.360, 150.200], ["M9", 263.360, 158.200], ["M9", 263.360, 166.200],
  ["M9", 268.760, 150.200], ["M9", 268.760, 158.200], ["M9", 268.760, 166.200],
  ["M9", 274.160, 150.200], ["M9", 274.160, 158.200], ["M9", 274.160, 166.200],
  ["M9", 263.360, 230.200], ["M9", 263.360, 238.200], ["M9", 263.360, 246.200],
  ["M9", 268.760, 230.200], ["M9", 268.760, 238.200], ["M9", 268.760, 246.200],
  ["M9", 274.160, 230.200], ["M9", 274.160, 238.200], ["M9", 274.160, 246.200],
  ["M9", 263.360, 310.200], ["M9", 263.360, 318.200], ["M9", 263.360, 326.200],
  ["M9", 268.760, 310.200], ["M9", 268.760, 318.200], ["M9", 268.760, 326.200],
  ["M9", 274.160, 310.200], ["M9", 274.160, 318.200], ["M9", 274.160, 326.200],
]
