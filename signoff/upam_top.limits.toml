# Unity-PAM block: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # the top's own logic, twice its planned 28,000

[timing]
max_delay_ns = 6.666           # crossings and asynchronous inputs: one core period at most

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.666              # 150 MHz at slow_1p08V_125C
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
ir_drop_pct = 0.7              # the top's share of 2% (24 mV) at 1.15 times power-virus power

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_pixel_cycles"  # FIGURE pixel_cycles from the sustained workload
max = 256                      # 1,024 / LANES at the planned 4 lanes
