include = ["signoff/rop_slice_compact.limits.toml", "signoff/rop_slice.common.toml", "signoff/rop_slice_compact.bumps.toml"]
design = "designs/rop_slice_compact.json"

[vars]
partition = "build/rop_blend_compact"

[files]
synth = "build/rop_slice_compact/synth.v"
def = "build/rop_slice_compact/final.def"
gds = "build/rop_slice_compact/final.gds"
