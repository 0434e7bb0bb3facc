include = "signoff/vdsp_cluster.limits.toml"
design = "designs/vdsp_cluster.json"
