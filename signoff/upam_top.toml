# Block sign-off, with the four partitions as hardened macros
include = ["signoff/upam_top.limits.toml", "signoff/upam_top.coverage.toml", "signoff/upam_top.common.toml"]
