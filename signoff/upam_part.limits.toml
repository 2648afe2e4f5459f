# Unity-PAM partition (placed four times): targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the planned 27,000

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25               # 160 MHz at slow_1p08V_125C, the speed grade of release 3.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

[limits]
# The drop limit is 2% (24 mV) at 1.15 times the power-virus power, and the
# analysis runs at the virus map's own power, where the two levels' shares
# must add to at most 2% / 1.15 = 1.74% (1.0% here, 0.7% at the block).
ir_drop_pct = 1.0              # the partition's share, fed at its tap

# Power and IR take the virus run's activity, in func at the typical corner,
# over its 64-pixel map: from the clk edge where map_busy rises to the edge
# where it falls, at 6.25 ns. The supply carries the map's current; the rest
# of the run (set-up, capture, readout) draws less.
[power]
workload = "test=virus"
mode = "func"
from_ns = 15165.625
to_ns = 118040.625

[routing]
top_layer = "Metal5"           # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

# Power during the virus map at most release 2.1's, measured the same way
# (typical corner, on the inner copy u_part1, whose relay carries its outer
# neighbour's sums): the chip's supply and package were sized for the
# 150 MHz block, and the 160 MHz grade must draw no more.
[[goal]]
figure = "power_mw"
max = 81.37
