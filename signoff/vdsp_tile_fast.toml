include = ["signoff/vdsp_tile_fast.limits.toml", "signoff/vdsp_tile_fast.common.toml", "signoff/vdsp_tile.shared.toml"]

[files]
synth = "build/vdsp_tile_fast/synth.v"
def = "build/vdsp_tile_fast/final.def"
gds = "build/vdsp_tile_fast/final.gds"
