# Block power and IR over the map window of the virus run, as in
# upam_part_map.toml
include = ["signoff/upam_top.toml"]
name = "upam_top"

[power]
from_ns = 15165.625
to_ns = 118040.625
