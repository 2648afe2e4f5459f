# Block sign-off of ECO 1 (STATUS saturation flags) on the routed block of
# release 1.0, with the same limits and the partitions of release 1.0
include = ["signoff/upam_top.limits.toml", "signoff/upam_top.coverage.toml"]
design = "build/eco/01_saturation_flags/design.json"

[files]
synth = "build/upam_top_eco/synth.v"
def = "build/upam_top_eco/final.def"
gds = "build/upam_top_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "upam_part"
lef = "build/upam_part/upam_part.lef"
gds = "build/upam_part/final.gds"
lib = { slow = "build/upam_part/upam_part_slow.lib", typical = "build/upam_part/upam_part_typ.lib", fast = "build/upam_part/upam_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/upam_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upam_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/upam_top.sdc"]

# Scan and test inputs in the functional modes, held by case analysis
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
modes = ["func", "bist"]
reason = "four-phase request from the register port, synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
modes = ["func", "bist"]
reason = "held stable by the four-phase protocol while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is synchronized on both edges and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
modes = ["func", "bist"]
reason = "the acknowledge returns to reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
modes = ["func", "bist"]
reason = "read data is held in clk from before the acknowledge rises until the request falls, and reg_rdata loads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "bist"]
reason = "register port reset, asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# The virus run gives the activity for power and IR drop. The block is fed
# at the chip's six taps on its centreline, on the landing straps: VDD west
# of each tap and VSS east of it, mirrored in the east pair of partitions.
[power]
workload = "test=virus"
sources.VDD = [["TopMetal1", 583.02, 668.4], ["TopMetal1", 1283.02, 668.4], ["TopMetal1", 1983.02, 668.4], ["TopMetal1", 2683.02, 668.4], ["TopMetal1", 3396.02, 668.4], ["TopMetal1", 4096.02, 668.4]]
sources.VSS = [["TopMetal1", 596.02, 668.4], ["TopMetal1", 1296.02, 668.4], ["TopMetal1", 1996.02, 668.4], ["TopMetal1", 2696.02, 668.4], ["TopMetal1", 3383.02, 668.4], ["TopMetal1", 4083.02, 668.4]]

# The routed block of release 1.0 is the start. The patch's flops join the
# clock tree at existing leaves, and the gates that only fed the three
# rewired read data bits go.
[frozen]
start = "build/upam_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_map_banks.map_saturated*", "u_map_banks.rmw_clipped*", "u_reg_file.saturated*",
    "_32022_", "_32024_", "_32025_", "_32026_", "_32027_", "_32028_", "_32056_", "_32058_", "_32059_", "_32060_",
    "_32061_", "_32062_", "_32089_", "_32090_", "_32091_", "_32092_", "_32093_", "_32096_", "_32097_"]
reason = "the nine flops of the patch join the clock tree at leaves of their own clock; the nineteen gates that only fed read data bits 17 to 19 of release 1.0 are dead once those bits take the patch's cones"

# Bounds from the patch's synthesized size (runs/11_eco_saturation_flags.rst):
# 41 gates and 9 flops from the patched netlist and a tie cell for each flop
# make 59 cells, and repair may add at most one buffer for each. Each brings
# about four nets with changed pins (236), and the router may reroute up to
# one and a half times as many neighbours beside them.
[[goal]]
figure = "cells_added"
max = 118

[[goal]]
figure = "nets_rerouted"
max = 590
