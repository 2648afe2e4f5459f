# Unity-PAM block: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # the top's own logic, twice its planned 28,000

[timing]
max_delay_ns = 6.25            # crossings and asynchronous inputs: one core period at most

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25               # 160 MHz at slow_1p08V_125C, the speed grade of release 3.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 20.0               # register port, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["afe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]          # north edge, sample bus and strobes

[[timing.port]]
name = ["map_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.7]          # south edge, map readout
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]          # south edge, register port on reg_clk
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester side of scan shift
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
# The drop limit is 2% (24 mV) at 1.15 times the power-virus power, and the
# analysis runs at the virus map's own power, where the two levels' shares
# must add to at most 2% / 1.15 = 1.74% (0.7% here, 1.0% in a partition).
ir_drop_pct = 0.7              # the top's share, fed at the six taps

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
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_pixel_cycles"  # FIGURE pixel_cycles from the sustained workload
max = 256                      # 1,024 / LANES at the planned 4 lanes

# Outline at 62% utilization: the cell area at RTL freeze (2,780,998 um2)
# over 62% of the core left free by the 19 banks (1,770,430 um2) needs a
# core of 6,255,911 um2, 4,679 x 1,337 um at 3.5:1.
[[goal]]
figure = "die_area_um2"
max = 6260000

# Power during the virus map at most release 2.1's, measured the same way
# (typical corner, each partition counted at its inner copy's run): the
# chip's supply and package were sized for the 150 MHz block, and the
# 160 MHz grade must draw no more.
[[goal]]
figure = "power_mw"
max = 397.77
