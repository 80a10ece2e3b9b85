include = ["signoff/rop_blend.limits.toml", "signoff/rop_blend.common.toml"]
design = "designs/rop_blend.json"

[files]
synth = "build/rop_blend/synth.v"
def = "build/rop_blend/final.def"
gds = "build/rop_blend/final.gds"
