# Partition IR drop fed at the outer pair's tap, 584.72 um from the outer edge.
# make signoff runs it on the outer copy u_part0, which sits at that tap.
include = ["signoff/upam_part.limits.toml", "signoff/upam_part.coverage.toml", "signoff/upam_part.common.toml"]
name = "upam_part"

[power]
workload = "test=virus"
sources.VDD = [["TopMetal1", 578.22, 659.16]]
sources.VSS = [["TopMetal1", 591.22, 659.16]]
