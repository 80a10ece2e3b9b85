include = "signoff/rop_slice.common.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/synth.v"
def = "build/rop_slice/final.def"
gds = "build/rop_slice/final.gds"
