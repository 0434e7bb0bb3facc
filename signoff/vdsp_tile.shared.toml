# What both speed grades of the tile share: scan ports, feed points and the
# extra bench. Each grade's common file holds its design description, its
# modes' constraints and its port budgets.
patience = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Feed points: written by flow/vdsp_tile/feeds.py from the tile's M6 supply pins
[power]
sources.VDD = [
  ["M6", 5.4, 1.977], ["M6", 16.2, 1.977], ["M6", 27.0, 1.977], ["M6", 37.8, 1.977], ["M6", 48.6, 1.977], ["M6", 59.4, 1.977], ["M6", 70.2, 1.977],
  ["M6", 5.4, 7.377], ["M6", 16.2, 7.377], ["M6", 27.0, 7.377], ["M6", 37.8, 7.377], ["M6", 48.6, 7.377], ["M6", 59.4, 7.377], ["M6", 70.2, 7.377],
  ["M6", 5.4, 12.777], ["M6", 16.2, 12.777], ["M6", 27.0, 12.777], ["M6", 37.8, 12.777], ["M6", 48.6, 12.777], ["M6", 59.4, 12.777], ["M6", 70.2, 12.777],
  ["M6", 5.4, 18.177], ["M6", 16.2, 18.177], ["M6", 27.0, 18.177], ["M6", 37.8, 18.177], ["M6", 48.6, 18.177], ["M6", 59.4, 18.177], ["M6", 70.2, 18.177],
  ["M6", 5.4, 23.577], ["M6", 16.2, 23.577], ["M6", 27.0, 23.577], ["M6", 37.8, 23.577], ["M6", 48.6, 23.577], ["M6", 59.4, 23.577], ["M6", 70.2, 23.577],
  ["M6", 5.4, 28.977], ["M6", 16.2, 28.977], ["M6", 27.0, 28.977], ["M6", 37.8, 28.977], ["M6", 48.6, 28.977], ["M6", 59.4, 28.977], ["M6", 70.2, 28.977],
  ["M6", 5.4, 34.377], ["M6", 16.2, 34.377], ["M6", 27.0, 34.377], ["M6", 37.8, 34.377], ["M6", 48.6, 34.377], ["M6", 59.4, 34.377], ["M6", 70.2, 34.377],
  ["M6", 5.4, 39.777], ["M6", 16.2, 39.777], ["M6", 27.0, 39.777], ["M6", 37.8, 39.777], ["M6", 48.6, 39.777], ["M6", 59.4, 39.777], ["M6", 70.2, 39.777],
  ["M6", 5.4, 45.177], ["M6", 16.2, 45.177], ["M6", 27.0, 45.177], ["M6", 37.8, 45.177], ["M6", 48.6, 45.177], ["M6", 59.4, 45.177], ["M6", 70.2, 45.177],
  ["M6", 5.4, 50.577], ["M6", 16.2, 50.577], ["M6", 27.0, 50.577], ["M6", 37.8, 50.577], ["M6", 48.6, 50.577], ["M6", 59.4, 50.577], ["M6", 70.2, 50.577],
  ["M6", 5.4, 55.977], ["M6", 16.2, 55.977], ["M6", 27.0, 55.977], ["M6", 37.8, 55.977], ["M6", 48.6, 55.977], ["M6", 59.4, 55.977], ["M6", 70.2, 55.977],
  ["M6", 5.4, 61.377], ["M6", 16.2, 61.377], ["M6", 27.0, 61.377], ["M6", 37.8, 61.377], ["M6", 48.6, 61.377], ["M6", 59.4, 61.377], ["M6", 70.2, 61.377],
  ["M6", 5.4, 66.777], ["M6", 16.2, 66.777], ["M6", 27.0, 66.777], ["M6", 37.8, 66.777], ["M6", 48.6, 66.777], ["M6", 59.4, 66.777], ["M6", 70.2, 66.777],
  ["M6", 5.4, 72.177], ["M6", 16.2, 72.177], ["M6", 27.0, 72.177], ["M6", 37.8, 72.177], ["M6", 48.6, 72.177], ["M6", 59.4, 72.177], ["M6", 70.2, 72.177],
]
sources.VSS = [
  ["M6", 10.8, 1.593], ["M6", 21.6, 1.593], ["M6", 32.4, 1.593], ["M6", 43.2, 1.593], ["M6", 54.0, 1.593], ["M6", 64.8, 1.593], ["M6", 75.6, 1.593],
  ["M6", 10.8, 6.993], ["M6", 21.6, 6.993], ["M6", 32.4, 6.993], ["M6", 43.2, 6.993], ["M6", 54.0, 6.993], ["M6", 64.8, 6.993], ["M6", 75.6, 6.993],
  ["M6", 10.8, 12.393], ["M6", 21.6, 12.393], ["M6", 32.4, 12.393], ["M6", 43.2, 12.393], ["M6", 54.0, 12.393], ["M6", 64.8, 12.393], ["M6", 75.6, 12.393],
  ["M6", 10.8, 17.793], ["M6", 21.6, 17.793], ["M6", 32.4, 17.793], ["M6", 43.2, 17.793], ["M6", 54.0, 17.793], ["M6", 64.8, 17.793], ["M6", 75.6, 17.793],
  ["M6", 10.8, 23.193], ["M6", 21.6, 23.193], ["M6", 32.4, 23.193], ["M6", 43.2, 23.193], ["M6", 54.0, 23.193], ["M6", 64.8, 23.193], ["M6", 75.6, 23.193],
  ["M6", 10.8, 28.593], ["M6", 21.6, 28.593], ["M6", 32.4, 28.593], ["M6", 43.2, 28.593], ["M6", 54.0, 28.593], ["M6", 64.8, 28.593], ["M6", 75.6, 28.593],
  ["M6", 10.8, 33.993], ["M6", 21.6, 33.993], ["M6", 32.4, 33.993], ["M6", 43.2, 33.993], ["M6", 54.0, 33.993], ["M6", 64.8, 33.993], ["M6", 75.6, 33.993],
  ["M6", 10.8, 39.393], ["M6", 21.6, 39.393], ["M6", 32.4, 39.393], ["M6", 43.2, 39.393], ["M6", 54.0, 39.393], ["M6", 64.8, 39.393], ["M6", 75.6, 39.393],
  ["M6", 10.8, 44.793], ["M6", 21.6, 44.793], ["M6", 32.4, 44.793], ["M6", 43.2, 44.793], ["M6", 54.0, 44.793], ["M6", 64.8, 44.793], ["M6", 75.6, 44.793],
  ["M6", 10.8, 50.193], ["M6", 21.6, 50.193], ["M6", 32.4, 50.193], ["M6", 43.2, 50.193], ["M6", 54.0, 50.193], ["M6", 64.8, 50.193], ["M6", 75.6, 50.193],
  ["M6", 10.8, 55.593], ["M6", 21.6, 55.593], ["M6", 32.4, 55.593], ["M6", 43.2, 55.593], ["M6", 54.0, 55.593], ["M6", 64.8, 55.593], ["M6", 75.6, 55.593],
  ["M6", 10.8, 60.993], ["M6", 21.6, 60.993], ["M6", 32.4, 60.993], ["M6", 43.2, 60.993], ["M6", 54.0, 60.993], ["M6", 64.8, 60.993], ["M6", 75.6, 60.993],
  ["M6", 10.8, 66.393], ["M6", 21.6, 66.393], ["M6", 32.4, 66.393], ["M6", 43.2, 66.393], ["M6", 54.0, 66.393], ["M6", 64.8, 66.393], ["M6", 75.6, 66.393],
  ["M6", 10.8, 71.793], ["M6", 21.6, 71.793], ["M6", 32.4, 71.793], ["M6", 43.2, 71.793], ["M6", 54.0, 71.793], ["M6", 64.8, 71.793], ["M6", 75.6, 71.793],
  ["M6", 10.8, 77.193], ["M6", 21.6, 77.193], ["M6", 32.4, 77.193], ["M6", 43.2, 77.193], ["M6", 54.0, 77.193], ["M6", 64.8, 77.193], ["M6", 75.6, 77.193],
]

# The tile driven directly, since a keep may carry a shift of its own, which
# the cluster's sequencer never sends
[[extra_bench]]
top = "vdsp_tile_tb"
files = ["tb/vdsp_tile_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
