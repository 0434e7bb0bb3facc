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

# A metal-only change: the cells, their places, the fill, the clock tree,
# ports, pins and outline stay release 1.2's. The changed nets are routed
# on M2 to M4 and reach their pins through V1. Some of them had wires on M5
# to M7 in release 1.2, which go, so M1 to M7 and V1 to V6 may change; V0,
# V7, V8, M8 and M9 may not.
[frozen]
start = "build/vdsp_cluster_fast_eco/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V0", "M8", "M9", "V7", "V8"]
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
max = 1.039

[[rebuilt]]
committed = "views/vdsp_cluster_fast_saturation/vdsp_cluster.lef"
built = "build/views/vdsp_cluster_fast_saturation/vdsp_cluster.lef"

[[rebuilt]]
committed = "views/vdsp_cluster_fast_saturation/*.lib"
built = "build/views/vdsp_cluster_fast_saturation/*.lib"

# The abstract stays release 1.2's
[[rebuilt]]
committed = "views/vdsp_cluster_fast/vdsp_cluster.lef"
built = "build/views/vdsp_cluster_fast_saturation/vdsp_cluster.lef"
