include = ["signoff/vdsp_tile.limits.toml", "signoff/vdsp_tile.common.toml", "signoff/vdsp_tile.shared.toml"]

[files]
synth = "build/vdsp_tile/synth.v"
def = "build/vdsp_tile/final.def"
gds = "build/vdsp_tile/final.gds"
