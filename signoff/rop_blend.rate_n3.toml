# Partition power on the bench's three-instruction run, which the top's
# variant counts for each partition
include = "signoff/rop_blend.toml"
name = "rop_blend-rate_n3"

[power]
workload = "test=rate_n3"
