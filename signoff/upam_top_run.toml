# Block power and IR over the whole virus run, beside the map window of
# record, as in upam_part_run.toml
include = ["signoff/upam_top.coverage.toml", "signoff/upam_top.common.toml"]
name = "upam_top"
kind = "block"
kit = "ihp-sg13g2"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 0.7

[power]
workload = "test=virus"
mode = "func"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"
