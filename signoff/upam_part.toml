# Partition sign-off, one copy of upam_part as placed four times
include = ["signoff/upam_part.limits.toml", "signoff/upam_part.coverage.toml", "signoff/upam_part.common.toml"]

# The virus run gives the activity for power and IR drop. A copy of the
# partition is fed at one chip tap on the block's centreline (y = 659.16 um
# here), on its landing straps: VDD 6.5 um towards the outer edge and VSS
# 6.5 um away from it. This is the inner pair's tap, 399.6 um from the outer
# edge; upam_part_outer_tap.toml takes the outer pair's.
[power]
workload = "test=virus"
sources.VDD = [["TopMetal1", 393.1, 659.16]]
sources.VSS = [["TopMetal1", 406.1, 659.16]]
