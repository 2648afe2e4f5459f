# Partition power and IR over the map window of the virus run: from the clk
# edge where map_busy rises to the one where it falls, as make map-window
# prints them at 6.25 ns
include = ["signoff/upam_part.toml"]
name = "upam_part"

[power]
from_ns = 15165.625
to_ns = 118040.625
