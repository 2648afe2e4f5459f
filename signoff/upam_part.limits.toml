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
# analysis runs at the virus run's own power, where the two levels' shares
# must add to at most 2% / 1.15 = 1.74% (1.0% here, 0.7% at the block).
ir_drop_pct = 1.0              # the partition's share, fed at its tap

# Power and IR take the virus run's activity, in func at the typical corner.
[power]
workload = "test=virus"
mode = "func"

[routing]
top_layer = "Metal5"           # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1
