include = ["signoff/rop_blend_compact.limits.toml", "signoff/rop_blend.common.toml"]
design = "designs/rop_blend_compact.json"

[files]
synth = "build/rop_blend_compact/synth.v"
def = "build/rop_blend_compact/final.def"
gds = "build/rop_blend_compact/final.gds"
