# Slice power on the bench's three-instruction run
include = "signoff/rop_slice.toml"
name = "rop_slice-rate_n3"

[power]
workload = "test=rate_n3"

# Sign-off takes a partition's power from build/signoff/rop_blend, the main
# run on the workload, so each copy is given the partition variant's power_mw
# on this run instead (power-n3-1.0-blend, release 1.0 layouts).
macro_mw.rop_blend = 23.2678
