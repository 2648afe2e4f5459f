# Partition power and IR over the whole virus run, beside the map window of
# record. It repeats the locked limits' kind, clocks, power and routing
# without the window, since an included file can't be overridden.
include = ["signoff/upam_part.coverage.toml", "signoff/upam_part.common.toml"]
name = "upam_part"
kind = "block"
kit = "ihp-sg13g2"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.0

[power]
workload = "test=virus"
mode = "func"
sources.VDD = [["TopMetal1", 393.1, 659.16]]
sources.VSS = [["TopMetal1", 406.1, 659.16]]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
