# Block sign-off settings that hold for every measure
design = "design.json"
# In scan test the tester drives clk and reg_clk from one timing set; the
# SDC times them together in shift only, and apart in func and bist
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/upam_top/synth.v"
def = "build/upam_top/final.def"
gds = "build/upam_top/final.gds"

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
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
modes = ["func", "shift", "bist"]
reason = "four-phase request from the register port, synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
modes = ["func", "shift", "bist"]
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
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_reset_ctrl.u_reg_clk_sync.stage1"]
modes = ["func", "bist"]
reason = "in clk the register port reset is synchronized on both edges by a two-flop synchronizer with no clear, and used synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "bist"]
reason = "in reg_clk the register port reset clears the handshake asynchronously and is released through a synchronizer"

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
