# What both speed grades of the top share: the SRAM macro, scan ports and
# the feed points at the bumps. Each grade's common file holds its design
# description and its modes' constraints.
patience = 8

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the chains run through the tiles' scan_in pins, which the RTL ties low and no tile reads with scan_en at 0"

# Feed points at the bumps. The top lies under an area array of micro-bumps
# at a 40 um pitch, 8 columns by 10 rows centred on the die, VDD and VSS in
# a checkerboard: 40 bumps a rail, each rail's bumps 57 um apart, about 6 mA
# a bump at the 0.17 W of the workload. Each bump's 16 um pad lands on the
# three M9 straps of its net beneath it, and each strap under a pad is fed at
# three points along it.
# Bump sources: written by flow/vdsp_cluster/bumps.py from the floorplan's M9 straps
[power]
sources.VDD = [
  ["M9", 33.860, 18.145],
  ["M9", 33.860, 26.145],
  ["M9", 33.860, 34.145],
  ["M9", 39.260, 18.145],
  ["M9", 39.260, 26.145],
  ["M9", 39.260, 34.145],
  ["M9", 44.660, 18.145],
  ["M9", 44.660, 26.145],
  ["M9", 44.660, 34.145],
  ["M9", 109.460, 18.145],
  ["M9", 109.460, 26.145],
  ["M9", 109.460, 34.145],
  ["M9", 114.860, 18.145],
  ["M9", 114.860, 26.145],
  ["M9", 114.860, 34.145],
  ["M9", 120.260, 18.145],
  ["M9", 120.260, 26.145],
  ["M9", 120.260, 34.145],
  ["M9", 190.460, 18.145],
  ["M9", 190.460, 26.145],
  ["M9", 190.460, 34.145],
  ["M9", 195.860, 18.145],
  ["M9", 195.860, 26.145],
  ["M9", 195.860, 34.145],
  ["M9", 201.260, 18.145],
  ["M9", 201.260, 26.145],
  ["M9", 201.260, 34.145],
  ["M9", 271.460, 18.145],
  ["M9", 271.460, 26.145],
  ["M9", 271.460, 34.145],
  ["M9", 276.860, 18.145],
  ["M9", 276.860, 26.145],
  ["M9", 276.860, 34.145],
  ["M9", 282.260, 18.145],
  ["M9", 282.260, 26.145],
  ["M9", 282.260, 34.145],
  ["M9", 71.660, 58.145],
  ["M9", 71.660, 66.145],
  ["M9", 71.660, 74.145],
  ["M9", 77.060, 58.145],
  ["M9", 77.060, 66.145],
  ["M9", 77.060, 74.145],
  ["M9", 82.460, 58.145],
  ["M9", 82.460, 66.145],
  ["M9", 82.460, 74.145],
  ["M9", 152.660, 58.145],
  ["M9", 152.660, 66.145],
  ["M9", 152.660, 74.145],
  ["M9", 158.060, 58.145],
  ["M9", 158.060, 66.145],
  ["M9", 158.060, 74.145],
  ["M9", 163.460, 58.145],
  ["M9", 163.460, 66.145],
  ["M9", 163.460, 74.145],
  ["M9", 233.660, 58.145],
  ["M9", 233.660, 66.145],
  ["M9", 233.660, 74.145],
  ["M9", 239.060, 58.145],
  ["M9", 239.060, 66.145],
  ["M9", 239.060, 74.145],
  ["M9", 244.460, 58.145],
  ["M9", 244.460, 66.145],
  ["M9", 244.460, 74.145],
  ["M9", 309.260, 58.145],
  ["M9", 309.260, 66.145],
  ["M9", 309.260, 74.145],
  ["M9", 314.660, 58.145],
  ["M9", 314.660, 66.145],
  ["M9", 314.660, 74.145],
  ["M9", 320.060, 58.145],
  ["M9", 320.060, 66.145],
  ["M9", 320.060, 74.145],
  ["M9", 33.860, 98.145],
  ["M9", 33.860, 106.145],
  ["M9", 33.860, 114.145],
  ["M9", 39.260, 98.145],
  ["M9", 39.260, 106.145],
  ["M9", 39.260, 114.145],
  ["M9", 44.660, 98.145],
  ["M9", 44.660, 106.145],
  ["M9", 44.660, 114.145],
  ["M9", 109.460, 98.145],
  ["M9", 109.460, 106.145],
  ["M9", 109.460, 114.145],
  ["M9", 114.860, 98.145],
  ["M9", 114.860, 106.145],
  ["M9", 114.860, 114.145],
  ["M9", 120.260, 98.145],
  ["M9", 120.260, 106.145],
  ["M9", 120.260, 114.145],
  ["M9", 190.460, 98.145],
  ["M9", 190.460, 106.145],
  ["M9", 190.460, 114.145],
  ["M9", 195.860, 98.145],
  ["M9", 195.860, 106.145],
  ["M9", 195.860, 114.145],
  ["M9", 201.260, 98.145],
  ["M9", 201.260, 106.145],
  ["M9", 201.260, 114.145],
  ["M9", 271.460, 98.145],
  ["M9", 271.460, 106.145],
  ["M9", 271.460, 114.145],
  ["M9", 276.860, 98.145],
  ["M9", 276.860, 106.145],
  ["M9", 276.860, 114.145],
  ["M9", 282.260, 98.145],
  ["M9", 282.260, 106.145],
  ["M9", 282.260, 114.145],
  ["M9", 71.660, 138.145],
  ["M9", 71.660, 146.145],
  ["M9", 71.660, 154.145],
  ["M9", 77.060, 138.145],
  ["M9", 77.060, 146.145],
  ["M9", 77.060, 154.145],
  ["M9", 82.460, 138.145],
  ["M9", 82.460, 146.145],
  ["M9", 82.460, 154.145],
  ["M9", 152.660, 138.145],
  ["M9", 152.660, 146.145],
  ["M9", 152.660, 154.145],
  ["M9", 158.060, 138.145],
  ["M9", 158.060, 146.145],
  ["M9", 158.060, 154.145],
  ["M9", 163.460, 138.145],
  ["M9", 163.460, 146.145],
  ["M9", 163.460, 154.145],
  ["M9", 233.660, 138.145],
  ["M9", 233.660, 146.145],
  ["M9", 233.660, 154.145],
  ["M9", 239.060, 138.145],
  ["M9", 239.060, 146.145],
  ["M9", 239.060, 154.145],
  ["M9", 244.460, 138.145],
  ["M9", 244.460, 146.145],
  ["M9", 244.460, 154.145],
  ["M9", 309.260, 138.145],
  ["M9", 309.260, 146.145],
  ["M9", 309.260, 154.145],
  ["M9", 314.660, 138.145],
  ["M9", 314.660, 146.145],
  ["M9", 314.660, 154.145],
  ["M9", 320.060, 138.145],
  ["M9", 320.060, 146.145],
  ["M9", 320.060, 154.145],
  ["M9", 33.860, 178.145],
  ["M9", 33.860, 186.145],
  ["M9", 33.860, 194.145],
  ["M9", 39.260, 178.145],
  ["M9", 39.260, 186.145],
  ["M9", 39.260, 194.145],
  ["M9", 44.660, 178.145],
  ["M9", 44.660, 186.145],
  ["M9", 44.660, 194.145],
  ["M9", 109.460, 178.145],
  ["M9", 109.460, 186.145],
  ["M9", 109.460, 194.145],
  ["M9", 114.860, 178.145],
  ["M9", 114.860, 186.145],
  ["M9", 114.860, 194.145],
  ["M9", 120.260, 178.145],
  ["M9", 120.260, 186.145],
  ["M9", 120.260, 194.145],
  ["M9", 190.460, 178.145],
  ["M9", 190.460, 186.145],
  ["M9", 190.460, 194.145],
  ["M9", 195.860, 178.145],
  ["M9", 195.860, 186.145],
  ["M9", 195.860, 194.145],
  ["M9", 201.260, 178.145],
  ["M9", 201.260, 186.145],
  ["M9", 201.260, 194.145],
  ["M9", 271.460, 178.145],
  ["M9", 271.460, 186.145],
  ["M9", 271.460, 194.145],
  ["M9", 276.860, 178.145],
  ["M9", 276.860, 186.145],
  ["M9", 276.860, 194.145],
  ["M9", 282.260, 178.145],
  ["M9", 282.260, 186.145],
  ["M9", 282.260, 194.145],
  ["M9", 71.660, 218.145],
  ["M9", 71.660, 226.145],
  ["M9", 71.660, 234.145],
  ["M9", 77.060, 218.145],
  ["M9", 77.060, 226.145],
  ["M9", 77.060, 234.145],
  ["M9", 82.460, 218.145],
  ["M9", 82.460, 226.145],
  ["M9", 82.460, 234.145],
  ["M9", 152.660, 218.145],
  ["M9", 152.660, 226.145],
  ["M9", 152.660, 234.145],
  ["M9", 158.060, 218.145],
  ["M9", 158.060, 226.145],
  ["M9", 158.060, 234.145],
  ["M9", 163.460, 218.145],
  ["M9", 163.460, 226.145],
  ["M9", 163.460, 234.145],
  ["M9", 233.660, 218.145],
  ["M9", 233.660, 226.145],
  ["M9", 233.660, 234.145],
  ["M9", 239.060, 218.145],
  ["M9", 239.060, 226.145],
  ["M9", 239.060, 234.145],
  ["M9", 244.460, 218.145],
  ["M9", 244.460, 226.145],
  ["M9", 244.460, 234.145],
  ["M9", 309.260, 218.145],
  ["M9", 309.260, 226.145],
  ["M9", 309.260, 234.145],
  ["M9", 314.660, 218.145],
  ["M9", 314.660, 226.145],
  ["M9", 314.660, 234.145],
  ["M9", 320.060, 218.145],
  ["M9", 320.060, 226.145],
  ["M9", 320.060, 234.145],
  ["M9", 33.860, 258.145],
  ["M9", 33.860, 266.145],
  ["M9", 33.860, 274.145],
  ["M9", 39.260, 258.145],
  ["M9", 39.260, 266.145],
  ["M9", 39.260, 274.145],
  ["M9", 44.660, 258.145],
  ["M9", 44.660, 266.145],
  ["M9", 44.660, 274.145],
  ["M9", 109.460, 258.145],
  ["M9", 109.460, 266.145],
  ["M9", 109.460, 274.145],
  ["M9", 114.860, 258.145],
  ["M9", 114.860, 266.145],
  ["M9", 114.860, 274.145],
  ["M9", 120.260, 258.145],
  ["M9", 120.260, 266.145],
  ["M9", 120.260, 274.145],
  ["M9", 190.460, 258.145],
  ["M9", 190.460, 266.145],
  ["M9", 190.460, 274.145],
  ["M9", 195.860, 258.145],
  ["M9", 195.860, 266.145],
  ["M9", 195.860, 274.145],
  ["M9", 201.260, 258.145],
  ["M9", 201.260, 266.145],
  ["M9", 201.260, 274.145],
  ["M9", 271.460, 258.145],
  ["M9", 271.460, 266.145],
  ["M9", 271.460, 274.145],
  ["M9", 276.860, 258.145],
  ["M9", 276.860, 266.145],
  ["M9", 276.860, 274.145],
  ["M9", 282.260, 258.145],
  ["M9", 282.260, 266.145],
  ["M9", 282.260, 274.145],
  ["M9", 71.660, 298.145],
  ["M9", 71.660, 306.145],
  ["M9", 71.660, 314.145],
  ["M9", 77.060, 298.145],
  ["M9", 77.060, 306.145],
  ["M9", 77.060, 314.145],
  ["M9", 82.460, 298.145],
  ["M9", 82.460, 306.145],
  ["M9", 82.460, 314.145],
  ["M9", 152.660, 298.145],
  ["M9", 152.660, 306.145],
  ["M9", 152.660, 314.145],
  ["M9", 158.060, 298.145],
  ["M9", 158.060, 306.145],
  ["M9", 158.060, 314.145],
  ["M9", 163.460, 298.145],
  ["M9", 163.460, 306.145],
  ["M9", 163.460, 314.145],
  ["M9", 233.660, 298.145],
  ["M9", 233.660, 306.145],
  ["M9", 233.660, 314.145],
  ["M9", 239.060, 298.145],
  ["M9", 239.060, 306.145],
  ["M9", 239.060, 314.145],
  ["M9", 244.460, 298.145],
  ["M9", 244.460, 306.145],
  ["M9", 244.460, 314.145],
  ["M9", 309.260, 298.145],
  ["M9", 309.260, 306.145],
  ["M9", 309.260, 314.145],
  ["M9", 314.660, 298.145],
  ["M9", 314.660, 306.145],
  ["M9", 314.660, 314.145],
  ["M9", 320.060, 298.145],
  ["M9", 320.060, 306.145],
  ["M9", 320.060, 314.145],
  ["M9", 33.860, 338.145],
  ["M9", 33.860, 346.145],
  ["M9", 33.860, 354.145],
  ["M9", 39.260, 338.145],
  ["M9", 39.260, 346.145],
  ["M9", 39.260, 354.145],
  ["M9", 44.660, 338.145],
  ["M9", 44.660, 346.145],
  ["M9", 44.660, 354.145],
  ["M9", 109.460, 338.145],
  ["M9", 109.460, 346.145],
  ["M9", 109.460, 354.145],
  ["M9", 114.860, 338.145],
  ["M9", 114.860, 346.145],
  ["M9", 114.860, 354.145],
  ["M9", 120.260, 338.145],
  ["M9", 120.260, 346.145],
  ["M9", 120.260, 354.145],
  ["M9", 190.460, 338.145],
  ["M9", 190.460, 346.145],
  ["M9", 190.460, 354.145],
  ["M9", 195.860, 338.145],
  ["M9", 195.860, 346.145],
  ["M9", 195.860, 354.145],
  ["M9", 201.260, 338.145],
  ["M9", 201.260, 346.145],
  ["M9", 201.260, 354.145],
  ["M9", 271.460, 338.145],
  ["M9", 271.460, 346.145],
  ["M9", 271.460, 354.145],
  ["M9", 276.860, 338.145],
  ["M9", 276.860, 346.145],
  ["M9", 276.860, 354.145],
  ["M9", 282.260, 338.145],
  ["M9", 282.260, 346.145],
  ["M9", 282.260, 354.145],
  ["M9", 71.660, 378.145],
  ["M9", 71.660, 386.145],
  ["M9", 71.660, 394.145],
  ["M9", 77.060, 378.145],
  ["M9", 77.060, 386.145],
  ["M9", 77.060, 394.145],
  ["M9", 82.460, 378.145],
  ["M9", 82.460, 386.145],
  ["M9", 82.460, 394.145],
  ["M9", 152.660, 378.145],
  ["M9", 152.660, 386.145],
  ["M9", 152.660, 394.145],
  ["M9", 158.060, 378.145],
  ["M9", 158.060, 386.145],
  ["M9", 158.060, 394.145],
  ["M9", 163.460, 378.145],
  ["M9", 163.460, 386.145],
  ["M9", 163.460, 394.145],
  ["M9", 233.660, 378.145],
  ["M9", 233.660, 386.145],
  ["M9", 233.660, 394.145],
  ["M9", 239.060, 378.145],
  ["M9", 239.060, 386.145],
  ["M9", 239.060, 394.145],
  ["M9", 244.460, 378.145],
  ["M9", 244.460, 386.145],
  ["M9", 244.460, 394.145],
  ["M9", 309.260, 378.145],
  ["M9", 309.260, 386.145],
  ["M9", 309.260, 394.145],
  ["M9", 314.660, 378.145],
  ["M9", 314.660, 386.145],
  ["M9", 314.660, 394.145],
  ["M9", 320.060, 378.145],
  ["M9", 320.060, 386.145],
  ["M9", 320.060, 394.145],
]
sources.VSS = [
  ["M9", 74.360, 18.145],
  ["M9", 74.360, 26.145],
  ["M9", 74.360, 34.145],
  ["M9", 79.760, 18.145],
  ["M9", 79.760, 26.145],
  ["M9", 79.760, 34.145],
  ["M9", 85.160, 18.145],
  ["M9", 85.160, 26.145],
  ["M9", 85.160, 34.145],
  ["M9", 149.960, 18.145],
  ["M9", 149.960, 26.145],
  ["M9", 149.960, 34.145],
  ["M9", 155.360, 18.145],
  ["M9", 155.360, 26.145],
  ["M9", 155.360, 34.145],
  ["M9", 160.760, 18.145],
  ["M9", 160.760, 26.145],
  ["M9", 160.760, 34.145],
  ["M9", 230.960, 18.145],
  ["M9", 230.960, 26.145],
  ["M9", 230.960, 34.145],
  ["M9", 236.360, 18.145],
  ["M9", 236.360, 26.145],
  ["M9", 236.360, 34.145],
  ["M9", 241.760, 18.145],
  ["M9", 241.760, 26.145],
  ["M9", 241.760, 34.145],
  ["M9", 311.960, 18.145],
  ["M9", 311.960, 26.145],
  ["M9", 311.960, 34.145],
  ["M9", 317.360, 18.145],
  ["M9", 317.360, 26.145],
  ["M9", 317.360, 34.145],
  ["M9", 322.760, 18.145],
  ["M9", 322.760, 26.145],
  ["M9", 322.760, 34.145],
  ["M9", 31.160, 58.145],
  ["M9", 31.160, 66.145],
  ["M9", 31.160, 74.145],
  ["M9", 36.560, 58.145],
  ["M9", 36.560, 66.145],
  ["M9", 36.560, 74.145],
  ["M9", 41.960, 58.145],
  ["M9", 41.960, 66.145],
  ["M9", 41.960, 74.145],
  ["M9", 112.160, 58.145],
  ["M9", 112.160, 66.145],
  ["M9", 112.160, 74.145],
  ["M9", 117.560, 58.145],
  ["M9", 117.560, 66.145],
  ["M9", 117.560, 74.145],
  ["M9", 122.960, 58.145],
  ["M9", 122.960, 66.145],
  ["M9", 122.960, 74.145],
  ["M9", 193.160, 58.145],
  ["M9", 193.160, 66.145],
  ["M9", 193.160, 74.145],
  ["M9", 198.560, 58.145],
  ["M9", 198.560, 66.145],
  ["M9", 198.560, 74.145],
  ["M9", 203.960, 58.145],
  ["M9", 203.960, 66.145],
  ["M9", 203.960, 74.145],
  ["M9", 274.160, 58.145],
  ["M9", 274.160, 66.145],
  ["M9", 274.160, 74.145],
  ["M9", 279.560, 58.145],
  ["M9", 279.560, 66.145],
  ["M9", 279.560, 74.145],
  ["M9", 284.960, 58.145],
  ["M9", 284.960, 66.145],
  ["M9", 284.960, 74.145],
  ["M9", 74.360, 98.145],
  ["M9", 74.360, 106.145],
  ["M9", 74.360, 114.145],
  ["M9", 79.760, 98.145],
  ["M9", 79.760, 106.145],
  ["M9", 79.760, 114.145],
  ["M9", 85.160, 98.145],
  ["M9", 85.160, 106.145],
  ["M9", 85.160, 114.145],
  ["M9", 149.960, 98.145],
  ["M9", 149.960, 106.145],
  ["M9", 149.960, 114.145],
  ["M9", 155.360, 98.145],
  ["M9", 155.360, 106.145],
  ["M9", 155.360, 114.145],
  ["M9", 160.760, 98.145],
  ["M9", 160.760, 106.145],
  ["M9", 160.760, 114.145],
  ["M9", 230.960, 98.145],
  ["M9", 230.960, 106.145],
  ["M9", 230.960, 114.145],
  ["M9", 236.360, 98.145],
  ["M9", 236.360, 106.145],
  ["M9", 236.360, 114.145],
  ["M9", 241.760, 98.145],
  ["M9", 241.760, 106.145],
  ["M9", 241.760, 114.145],
  ["M9", 311.960, 98.145],
  ["M9", 311.960, 106.145],
  ["M9", 311.960, 114.145],
  ["M9", 317.360, 98.145],
  ["M9", 317.360, 106.145],
  ["M9", 317.360, 114.145],
  ["M9", 322.760, 98.145],
  ["M9", 322.760, 106.145],
  ["M9", 322.760, 114.145],
  ["M9", 31.160, 138.145],
  ["M9", 31.160, 146.145],
  ["M9", 31.160, 154.145],
  ["M9", 36.560, 138.145],
  ["M9", 36.560, 146.145],
  ["M9", 36.560, 154.145],
  ["M9", 41.960, 138.145],
  ["M9", 41.960, 146.145],
  ["M9", 41.960, 154.145],
  ["M9", 112.160, 138.145],
  ["M9", 112.160, 146.145],
  ["M9", 112.160, 154.145],
  ["M9", 117.560, 138.145],
  ["M9", 117.560, 146.145],
  ["M9", 117.560, 154.145],
  ["M9", 122.960, 138.145],
  ["M9", 122.960, 146.145],
  ["M9", 122.960, 154.145],
  ["M9", 193.160, 138.145],
  ["M9", 193.160, 146.145],
  ["M9", 193.160, 154.145],
  ["M9", 198.560, 138.145],
  ["M9", 198.560, 146.145],
  ["M9", 198.560, 154.145],
  ["M9", 203.960, 138.145],
  ["M9", 203.960, 146.145],
  ["M9", 203.960, 154.145],
  ["M9", 274.160, 138.145],
  ["M9", 274.160, 146.145],
  ["M9", 274.160, 154.145],
  ["M9", 279.560, 138.145],
  ["M9", 279.560, 146.145],
  ["M9", 279.560, 154.145],
  ["M9", 284.960, 138.145],
  ["M9", 284.960, 146.145],
  ["M9", 284.960, 154.145],
  ["M9", 74.360, 178.145],
  ["M9", 74.360, 186.145],
  ["M9", 74.360, 194.145],
  ["M9", 79.760, 178.145],
  ["M9", 79.760, 186.145],
  ["M9", 79.760, 194.145],
  ["M9", 85.160, 178.145],
  ["M9", 85.160, 186.145],
  ["M9", 85.160, 194.145],
  ["M9", 149.960, 178.145],
  ["M9", 149.960, 186.145],
  ["M9", 149.960, 194.145],
  ["M9", 155.360, 178.145],
  ["M9", 155.360, 186.145],
  ["M9", 155.360, 194.145],
  ["M9", 160.760, 178.145],
  ["M9", 160.760, 186.145],
  ["M9", 160.760, 194.145],
  ["M9", 230.960, 178.145],
  ["M9", 230.960, 186.145],
  ["M9", 230.960, 194.145],
  ["M9", 236.360, 178.145],
  ["M9", 236.360, 186.145],
  ["M9", 236.360, 194.145],
  ["M9", 241.760, 178.145],
  ["M9", 241.760, 186.145],
  ["M9", 241.760, 194.145],
  ["M9", 311.960, 178.145],
  ["M9", 311.960, 186.145],
  ["M9", 311.960, 194.145],
  ["M9", 317.360, 178.145],
  ["M9", 317.360, 186.145],
  ["M9", 317.360, 194.145],
  ["M9", 322.760, 178.145],
  ["M9", 322.760, 186.145],
  ["M9", 322.760, 194.145],
  ["M9", 31.160, 218.145],
  ["M9", 31.160, 226.145],
  ["M9", 31.160, 234.145],
  ["M9", 36.560, 218.145],
  ["M9", 36.560, 226.145],
  ["M9", 36.560, 234.145],
  ["M9", 41.960, 218.145],
  ["M9", 41.960, 226.145],
  ["M9", 41.960, 234.145],
  ["M9", 112.160, 218.145],
  ["M9", 112.160, 226.145],
  ["M9", 112.160, 234.145],
  ["M9", 117.560, 218.145],
  ["M9", 117.560, 226.145],
  ["M9", 117.560, 234.145],
  ["M9", 122.960, 218.145],
  ["M9", 122.960, 226.145],
  ["M9", 122.960, 234.145],
  ["M9", 193.160, 218.145],
  ["M9", 193.160, 226.145],
  ["M9", 193.160, 234.145],
  ["M9", 198.560, 218.145],
  ["M9", 198.560, 226.145],
  ["M9", 198.560, 234.145],
  ["M9", 203.960, 218.145],
  ["M9", 203.960, 226.145],
  ["M9", 203.960, 234.145],
  ["M9", 274.160, 218.145],
  ["M9", 274.160, 226.145],
  ["M9", 274.160, 234.145],
  ["M9", 279.560, 218.145],
  ["M9", 279.560, 226.145],
  ["M9", 279.560, 234.145],
  ["M9", 284.960, 218.145],
  ["M9", 284.960, 226.145],
  ["M9", 284.960, 234.145],
  ["M9", 74.360, 258.145],
  ["M9", 74.360, 266.145],
  ["M9", 74.360, 274.145],
  ["M9", 79.760, 258.145],
  ["M9", 79.760, 266.145],
  ["M9", 79.760, 274.145],
  ["M9", 85.160, 258.145],
  ["M9", 85.160, 266.145],
  ["M9", 85.160, 274.145],
  ["M9", 149.960, 258.145],
  ["M9", 149.960, 266.145],
  ["M9", 149.960, 274.145],
  ["M9", 155.360, 258.145],
  ["M9", 155.360, 266.145],
  ["M9", 155.360, 274.145],
  ["M9", 160.760, 258.145],
  ["M9", 160.760, 266.145],
  ["M9", 160.760, 274.145],
  ["M9", 230.960, 258.145],
  ["M9", 230.960, 266.145],
  ["M9", 230.960, 274.145],
  ["M9", 236.360, 258.145],
  ["M9", 236.360, 266.145],
  ["M9", 236.360, 274.145],
  ["M9", 241.760, 258.145],
  ["M9", 241.760, 266.145],
  ["M9", 241.760, 274.145],
  ["M9", 311.960, 258.145],
  ["M9", 311.960, 266.145],
  ["M9", 311.960, 274.145],
  ["M9", 317.360, 258.145],
  ["M9", 317.360, 266.145],
  ["M9", 317.360, 274.145],
  ["M9", 322.760, 258.145],
  ["M9", 322.760, 266.145],
  ["M9", 322.760, 274.145],
  ["M9", 31.160, 298.145],
  ["M9", 31.160, 306.145],
  ["M9", 31.160, 314.145],
  ["M9", 36.560, 298.145],
  ["M9", 36.560, 306.145],
  ["M9", 36.560, 314.145],
  ["M9", 41.960, 298.145],
  ["M9", 41.960, 306.145],
  ["M9", 41.960, 314.145],
  ["M9", 112.160, 298.145],
  ["M9", 112.160, 306.145],
  ["M9", 112.160, 314.145],
  ["M9", 117.560, 298.145],
  ["M9", 117.560, 306.145],
  ["M9", 117.560, 314.145],
  ["M9", 122.960, 298.145],
  ["M9", 122.960, 306.145],
  ["M9", 122.960, 314.145],
  ["M9", 193.160, 298.145],
  ["M9", 193.160, 306.145],
  ["M9", 193.160, 314.145],
  ["M9", 198.560, 298.145],
  ["M9", 198.560, 306.145],
  ["M9", 198.560, 314.145],
  ["M9", 203.960, 298.145],
  ["M9", 203.960, 306.145],
  ["M9", 203.960, 314.145],
  ["M9", 274.160, 298.145],
  ["M9", 274.160, 306.145],
  ["M9", 274.160, 314.145],
  ["M9", 279.560, 298.145],
  ["M9", 279.560, 306.145],
  ["M9", 279.560, 314.145],
  ["M9", 284.960, 298.145],
  ["M9", 284.960, 306.145],
  ["M9", 284.960, 314.145],
  ["M9", 74.360, 338.145],
  ["M9", 74.360, 346.145],
  ["M9", 74.360, 354.145],
  ["M9", 79.760, 338.145],
  ["M9", 79.760, 346.145],
  ["M9", 79.760, 354.145],
  ["M9", 85.160, 338.145],
  ["M9", 85.160, 346.145],
  ["M9", 85.160, 354.145],
  ["M9", 149.960, 338.145],
  ["M9", 149.960, 346.145],
  ["M9", 149.960, 354.145],
  ["M9", 155.360, 338.145],
  ["M9", 155.360, 346.145],
  ["M9", 155.360, 354.145],
  ["M9", 160.760, 338.145],
  ["M9", 160.760, 346.145],
  ["M9", 160.760, 354.145],
  ["M9", 230.960, 338.145],
  ["M9", 230.960, 346.145],
  ["M9", 230.960, 354.145],
  ["M9", 236.360, 338.145],
  ["M9", 236.360, 346.145],
  ["M9", 236.360, 354.145],
  ["M9", 241.760, 338.145],
  ["M9", 241.760, 346.145],
  ["M9", 241.760, 354.145],
  ["M9", 311.960, 338.145],
  ["M9", 311.960, 346.145],
  ["M9", 311.960, 354.145],
  ["M9", 317.360, 338.145],
  ["M9", 317.360, 346.145],
  ["M9", 317.360, 354.145],
  ["M9", 322.760, 338.145],
  ["M9", 322.760, 346.145],
  ["M9", 322.760, 354.145],
  ["M9", 31.160, 378.145],
  ["M9", 31.160, 386.145],
  ["M9", 31.160, 394.145],
  ["M9", 36.560, 378.145],
  ["M9", 36.560, 386.145],
  ["M9", 36.560, 394.145],
  ["M9", 41.960, 378.145],
  ["M9", 41.960, 386.145],
  ["M9", 41.960, 394.145],
  ["M9", 112.160, 378.145],
  ["M9", 112.160, 386.145],
  ["M9", 112.160, 394.145],
  ["M9", 117.560, 378.145],
  ["M9", 117.560, 386.145],
  ["M9", 117.560, 394.145],
  ["M9", 122.960, 378.145],
  ["M9", 122.960, 386.145],
  ["M9", 122.960, 394.145],
  ["M9", 193.160, 378.145],
  ["M9", 193.160, 386.145],
  ["M9", 193.160, 394.145],
  ["M9", 198.560, 378.145],
  ["M9", 198.560, 386.145],
  ["M9", 198.560, 394.145],
  ["M9", 203.960, 378.145],
  ["M9", 203.960, 386.145],
  ["M9", 203.960, 394.145],
  ["M9", 274.160, 378.145],
  ["M9", 274.160, 386.145],
  ["M9", 274.160, 394.145],
  ["M9", 279.560, 378.145],
  ["M9", 279.560, 386.145],
  ["M9", 279.560, 394.145],
  ["M9", 284.960, 378.145],
  ["M9", 284.960, 386.145],
  ["M9", 284.960, 394.145],
]
