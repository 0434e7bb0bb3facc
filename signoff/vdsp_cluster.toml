include = "signoff/vdsp_cluster.limits.toml"
design = "designs/vdsp_cluster.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
