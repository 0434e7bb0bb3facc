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

# A metal-only change: the cells, their places, the fill, the clock tree,
# ports, pins and outline stay release 1.2's. The changed nets are routed
# on M2 to M4 and reach their pins through V1, so M1 to M4 and V1 to V3 may
# change; V0, V4 to V8 and M5 to M9 may not.
[frozen]
start = "build/vdsp_cluster_eco/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V0", "V4", "V5", "V6", "V7", "V8", "M5", "M6", "M7", "M8", "M9"]
reason = "release 1.3 rewires spare gates into bit 0 of each output data register by metal and vias alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Each of the 128 data bits is read once, each spare gate gets one output
# net (at most 11 a part), and each of the ten output groups' two tie nets
# lose inputs: 128 + 88 + 20.
[[goal]]
figure = "nets_rerouted"
max = 236

# The recovered top's leakage in its recorded run, rounded up
[[goal]]
figure = "leakage_power_mw"
max = 1.038

[[rebuilt]]
committed = "views/vdsp_cluster_saturation/vdsp_cluster.lef"
built = "build/views/vdsp_cluster_saturation/vdsp_cluster.lef"

[[rebuilt]]
committed = "views/vdsp_cluster_saturation/*.lib"
built = "build/views/vdsp_cluster_saturation/*.lib"

# The abstract stays release 1.2's
[[rebuilt]]
committed = "views/vdsp_cluster/vdsp_cluster.lef"
built = "build/views/vdsp_cluster_saturation/vdsp_cluster.lef"
