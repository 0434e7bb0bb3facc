# The standard grade's own part of the top's sign-off (1,105.92 MHz): its
# design description and modes. What both grades share is in
# signoff/vdsp_cluster.shared.toml.
design = "designs/vdsp_cluster.json"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_cluster_shift.sdc"]
