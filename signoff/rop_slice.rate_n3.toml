# Slice power on the bench's three-instruction run
include = "signoff/rop_slice.toml"
name = "rop_slice-rate_n3"

[power]
workload = "test=rate_n3"

# Sign-off takes a partition's power from build/signoff/rop_blend, the main
# run on the workload, so each copy is given the partition variant's power_mw
# on this run instead (power-n3-1.1-blend, release 1.1 layouts of clean-3;
# 23.2678 mW on release 1.0's, power-n3-1.0-blend).
macro_mw.rop_blend = 19.1542
