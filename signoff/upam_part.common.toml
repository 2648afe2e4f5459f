# Partition sign-off settings that hold for both tap positions
# The copy of the partition whose activity gives its power: the inner copy
# u_part1 by default, whose relay carries its outer neighbour's sums, and the
# outer copy u_part0 with -D copy_design=build/designs/upam_part_outer.json
design = "$copy_design"

[vars]
copy_design = "designs/upam_part.json"

[files]
synth = "build/upam_part/synth.v"
def = "build/upam_part/final.def"
gds = "build/upam_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/upam_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upam_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/upam_part.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# Port budgets of the partition, derived in constraints/upam_part.sdc: the
# AFE inputs take the block's 3.0 ns plus the short wire to the partition,
# every other port is registered at both ends and gets half a period.
[[timing.port]]
name = ["afe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
