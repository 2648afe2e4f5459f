# Partition sign-off, one copy of upam_part as placed four times
include = "signoff/upam_part.limits.toml"
design = "designs/upam_part.json"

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
