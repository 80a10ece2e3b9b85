include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice.bumps.toml"]
design = "designs/rop_slice.json"

[vars]
partition = "build/rop_blend"

[files]
synth = "build/rop_slice/synth.v"
def = "build/rop_slice/final.def"
gds = "build/rop_slice/final.gds"
