include = "signoff/vdsp_tile.limits.toml"
design = "designs/vdsp_tile.json"
