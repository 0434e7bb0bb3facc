# The fast grade's own part of the top's sign-off (1,228.8 MHz, 813.8 ps):
# its design description and modes. What both grades share is in
# signoff/vdsp_cluster.shared.toml.
include = ["signoff/power/fast_$power_window.toml"]
design = "designs/vdsp_cluster_fast.json"

# The power window: the workload from its first read address to its last
# output beat, or with -D power_window=tail the idle tail alone.
[vars]
power_window = "workload"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_cluster_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_cluster_shift.sdc"]
